lassign $argv view copy

set file [open $view r]
set text [read $file]
close $file

# The quad's abstract gives gate areas for met4 and up only, so the router
# leaves the top's met3 wires into a quad pin unrepaired while sign-off counts
# them. The copy states each gate area without its layer.
set gates [regsub -all -line {^(\s*ANTENNAGATEAREA\s+[0-9.]+)\s+LAYER\s+\S+\s*;$} $text {\1 ;} text]
if {$gates == 0} {
    puts stderr "quad_lef: no gate area with a layer in $view"
    exit 1
}

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
