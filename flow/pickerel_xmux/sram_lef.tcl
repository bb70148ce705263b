lassign $argv kit_lef copy

set file [open $kit_lef r]
set text [read $file]
close $file

# The kit's SRAM abstract states no antenna values, so the router would leave
# long input wires without a diode. The copy gives each input a small cell's
# gate area.
set pins [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text]
if {$pins == 0} {
    puts stderr "sram_lef: no input pins in $kit_lef"
    exit 1
}

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
