# Level step of the final stage (flow/common/finish.tcl), after the fill and
# the first checks of the wiring.
#
# On run U7 the router reaches the stg0_valid pin of u_quad2 with a met3 jog
# from a track under the pin, which lies within met3 spacing of the quad's
# obstruction above the pin: one router marker from the detailed route on,
# that no later route moved, since the router takes the same access again.
# u_quad0 and u_quad1 have their stg0_valid nets run along the pin's centre
# line instead. This step draws that net the same way: met3 from inside the
# pin along its centre line to the net's own met2 track, and the net's met2,
# met1 and li1 wiring to its two loads as the router left them. It applies
# only where the net's loads stand where the router reached them on U7; on
# any other layout the step leaves the net as routed and says so, and the
# final checks of the wiring above judge it.
source flow/pickerel_xmux/tie_diodes.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set quad [$block findInst u_quad2]
set pin [$quad findITerm stg0_valid]
set net [$pin getNet]

# The step is needed only while the checks above find a marker on the net:
# on run U8 the router reached the pin cleanly, and U7's wiring drawn there
# shorted a neighbour.
set stream [open $reports/6_final.drc.rpt]
set drc_text [read $stream]
close $stream
if {[string first "net:[$net getName] " "$drc_text "] < 0 && [string first "net:[$net getName]\n" "$drc_text\n"] < 0} {
    puts "finish: no router marker on the net of u_quad2/stg0_valid ([$net getName]); its wiring stays as routed"
    return
}

# the loads' li1 points of the router's wiring
set ends {{586270 1638630} {586270 1636590}}
set reached 0
foreach iterm [$net getITerms] {
    if {$iterm eq $pin} continue
    foreach end $ends {
        lassign $end x y
        set box [$iterm getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { incr reached }
    }
}
if {[llength [$net getITerms]] != 3 || $reached != 2} {
    puts "finish: the net of u_quad2/stg0_valid ([$net getName]) is not that of run U7; its wiring step does not apply and the net stays as routed"
    return
}

# the pin's shape in the top
set shape [lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0]
set rect [odb::Rect]
$rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
[$quad getTransform] apply $rect
set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
set x_pin [expr {[$rect xMax] - 150}]
set x_met2 576150

odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer met3] ROUTED
$encoder addPoint $x_pin $y
$encoder addPoint $x_met2 $y
$encoder addTechVia [$tech findVia M2M3_PR]
$encoder addPoint $x_met2 1638630
$encoder addTechVia [$tech findVia M1M2_PR]
$encoder addPoint 585350 1638630
$encoder addPoint 586270 1638630
$encoder addTechVia [$tech findVia L1M1_PR]
$encoder newPath [$tech findLayer met1] ROUTED
$encoder addPoint 585350 1638630
$encoder addPoint 585350 1636590
$encoder addPoint 586270 1636590
$encoder addTechVia [$tech findVia L1M1_PR]
$encoder end
puts "finish: [$net getName] drawn along the centre line of u_quad2/stg0_valid"

# the checks of the wiring again, on the new wire
set open_faults [check_wiring]
set antennas [check_antennas -report_file $reports/6_final.antennas.rpt]
drt::check_drc -output_file $reports/6_final.drc.rpt
