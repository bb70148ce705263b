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
# met1 and li1 wiring to its two loads as the router left them. It runs only
# on that layout: the net's loads must stand where the router reached them,
# and the step fails otherwise.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set quad [$block findInst u_quad2]
set pin [$quad findITerm stg0_valid]
set net [$pin getNet]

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
    error "finish: the net of u_quad2/stg0_valid ([$net getName]) is not that of run U7; its wiring step does not apply"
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
