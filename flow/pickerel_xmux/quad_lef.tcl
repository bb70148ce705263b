lassign $argv view copy

set file [open $view r]
set text [read $file]
close $file

# The quad's abstract gives each input's gate area for met4 and above, where
# the quad's own wiring reaches the gate. Sign-off's antenna check counts the
# gate from every layer, so it judges the top level's met3 wires into a quad
# pin, which the router with the abstract as written leaves unrepaired. The
# copy states each gate area without its layer.
set gates [regsub -all -line {^(\s*ANTENNAGATEAREA\s+[0-9.]+)\s+LAYER\s+\S+\s*;$} $text {\1 ;} text]
if {$gates == 0} {
    puts stderr "quad_lef: no gate area with a layer in $view"
    exit 1
}

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
