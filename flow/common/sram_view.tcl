lassign $argv kit_view copy

set file [open $kit_view r]
set text [read $file]
close $file

# The kit's SRAM view limits address and mask slew to 0.04 ns, which no cell
# meets. The copy drops those three limits, so the SDC's data-path limit
# holds these pins.
set dropped [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
if {$dropped != 3} {
    puts stderr "sram_view: expected 3 limits of 0.04 ns in $kit_view, found $dropped"
    exit 1
}

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
