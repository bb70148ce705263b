Pickerel-XMUX project checks
============================

Pickerel-XMUX is signed off in two levels. The sign-off command judges
each level on its own, the lane quad on its own pins and the top level with
each quad as a macro described by its Liberty view. Several targets of the
specification lie across the levels or outside what the command measures,
and the scripts in ``scripts/`` measure these. Each one prints its figures
and exits with a non-zero status when a limit is missed. A script that
cannot run also fails, so a missing file, a line it cannot read, a missing
report section or a crash is never a pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Limit (the specification's)
     - Level
   * - Per-lane capture skew
     - ``sta_check.sh capture_skew``
     - 0.8 ns over a lane's 17 capture flops
     - quad and top
   * - Clock insertion and skew
     - ``sta_check.sh clock_tree``
     - core_clk 4.5 and 0.7 ns, fwd_clk0 to 2 3.5 and 0.5 ns,
       bx_clk 4.0 and 0.6 ns
     - top, flat (quad: its own part)
   * - Flat timing
     - ``sta_check.sh flat_timing``
     - setup and hold slack not negative
     - top, flat
   * - IR drop across the levels
     - ``ir_drop_sum.tcl``
     - 3% of the supply per rail
     - top and quad
   * - Utilization and outline
     - ``utilization.tcl``
     - 55%, outline 1.6 : 1
     - top and quad
   * - Floorplan and scan policy
     - ``floorplan_policy.tcl``
     - plan's pin edges, SRAM rows, keep-outs, layers; 8 chains within 1%
     - each level, placed
   * - Scan chains
     - ``scan_chains.tcl``
     - 8 chains within 1%, a lockup latch at each change of clock, no
       chain ending on a synchronizer's first stage
     - each level, final netlist
   * - Scan shift
     - ``scan_shift.sh``
     - every chain shifts in exactly its length
     - each level, final netlist
   * - Four-state reset
     - ``tools/xcheck.sh``
     - no control output unknown after reset
     - each level, RTL
   * - Spare cells
     - ``spare_check.py``
     - the plan's ties, names and scan wiring, no li1 on a spare net, a
       free mcon place on every spare pin, reach per unit
     - each spared level, final layout
   * - Measured latency
     - ``tests/cases/latency/extra_register.sh``
     - ``min_delay_read_latency_cycles`` at most 9 core cycles
     - top, RTL
   * - Hand-off verdict
     - ``handoff.sh``
     - every check of the package passes (see `Hand-off verdict`_)
     - the hand-off package

Both corners of the specification are used: ss_100C_1v60 and
ff_n40C_1v95. Timing runs in sta, one session for each corner (and mode),
because a session that holds several corners mixes their clock latencies.
The sessions run side by side with one thread each, and a session that has
not ended after 15 minutes is stopped and fails. On the sign-off run of
commit f85592c a session at the top took about 30 seconds and up to
1.8 GB.

Timing across the levels
------------------------

``scripts/flat_design.tcl`` loads a level for the three timing checks. At
the top it reads the final netlists of both levels, links
``pickerel_xmux`` with ``u_quad0`` to ``u_quad2`` as instances of the
quad's own netlist, reads the top's parasitics and then the quad's
parasitics once for each copy (``read_spef -path u_quadN``). The order
matters: a quad's SPEF adds its part of a net that crosses the quad's pins
to the top's part, while a top SPEF read later would replace the whole net.
At the quad level it reads the quad alone. The SDC files of the mode are
those of the level's sign-off configuration (``[[mode]]`` in
``signoff/NAME.toml``), read with ``::clock_tree_built`` set, every clock
propagated and on-chip variation on.

The top's netlist is flat, and synthesis keeps the hierarchy in escaped
names such as ``\u_seq3/u_valid/g_group[44].flags[12]$_DFF_P_``. The
extraction therefore divides the top's SPEF with ``|`` and writes this name
as ``u_seq3/u_valid/g_group\[44\]\.flags\[12\]\$_DFF_P_``, in which ``/`` is
a plain character. The reader turns the SPEF's divider into the session's
``/`` and finds the netlist's name through its escaped ``/``, so the
session's divider must stay ``/``. With ``|`` as the session's divider no
name that holds ``/`` matches, and most of the top's nets are left without
parasitics.

The load fails when a SPEF is missing or cannot be parsed, when the reader
warns that the SPEF names an object that the netlist lacks (the two then
come from different layouts), and when any driver with loads has no
parasitics or only part of them. The loads are taken from the flat timing
graph, so a net whose only loads lie inside a quad counts.

The top's SDC bounds the paths at a quad's pins, but the paths inside a
quad also need the quad's own exceptions, above all its crossings between
``fwd_clk`` and ``core_clk``, which would otherwise be timed as synchronous
paths. ``scripts/quad_exceptions.tcl`` therefore reads the quad's SDC of the
same mode inside each copy (``current_instance u_quadN``), with ``fwd_clk``
renamed to that copy's ``fwd_clk0`` to ``fwd_clk2``. Only its exceptions
act there: its clocks, port budgets, loads, derates and case analysis are
left out, because the top's SDC sets them at the top's pins, and an
exception from or to a quad pin falls on a hierarchical pin and is dropped
with a warning.

``scripts/sta_check.sh CHECK LEVEL`` runs a check at both corners side by
side (and in both modes for flat timing), keeps each run's log under
``build/checks/CHECK/`` (or ``CHECK_OUT/CHECK/``), prints the logs and fails
if any run failed.

Per-lane capture skew
~~~~~~~~~~~~~~~~~~~~~

For each lane the script finds the 17 capture flops by tracing each of the
lane's pins (16 data bits and the frame marker) forward to the register
data pin that it reaches; a pin that reaches no register or more than one
stops the check. For each flop it takes the data arrival at D minus the
clock arrival at the clock pin, both from the lane's forwarded clock. The
spread of this offset over the 17 flops is taken once with late arrivals
and once with early ones, and the larger is reported against 0.8 ns.

At the top the flops lie inside the quads, so the path runs from the top's
pin through the top's wiring and the quad's input to the flop, and the
clock from ``fwd_clk<q>`` through both levels' trees. At the quad level the
same figure is taken from the quad's own pins. The report has one row for
each lane and corner::

    lane  corner        view        min       max    spread   limit  verdict

The offsets include the lanes' input delay from the SDC, which is the same
for every lane pin, so only the spread is judged.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Sinks are all register and macro clock pins (the Liberty ``clock`` pins of
flip-flops, latches and the SRAMs' ``clk0`` and ``clk1``) at every level,
so the quads' inner registers count with the top's. Clock gates are not
sinks. For each clock the insertion is the latest arrival of its rising
edge at a sink, from the clock's pin, and the skew is the spread of the
arrivals over its sinks, taken with late and with early arrivals, the
larger reported.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion (ns)
     - Skew (ns)
     - Sinks
   * - ``core_clk``
     - 4.5
     - 0.7
     - every level, SRAM clock pins included
   * - ``fwd_clk0`` to ``fwd_clk2``
     - 3.5
     - 0.5
     - the quad of that clock
   * - ``bx_clk``
     - 4.0
     - 0.6
     - the pass-through stages

A clock that the SDC does not define, or that reaches no sink, fails the
check. The figures are those of the functional mode. At the quad level the
check measures the quad's own ``core_clk`` and ``fwd_clk`` from the quad's
pins against the same limits. These are only the quad's part of the
insertion, and the figures at the top are the ones that count.

Flat timing
~~~~~~~~~~~

Worst slack and total negative slack of setup and of hold (recovery,
removal and clock gating checks included), in the functional and the shift
mode, at both corners, on the flat top. A negative worst slack fails the
run, which then lists the violating endpoints and the worst path. A mode in
which no path is timed cannot be judged and fails.

The sign-off command's core_clk skew figure
-------------------------------------------

The clocks check of the sign-off command reports a figure
``clock_skew_ns`` in the run's ``report.json``. No limit of the sign-off
configurations names it, and it is not the skew of the specification,
which the clock tree check measures (Clock insertion and skew).

For each timing session (mode and corner) and each clock, the command takes
the latency of every sink of the clock and the spread between the latest
and the earliest. The figure is the largest spread over the functional and
the shift mode, the three corners (ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95) and all clocks. At the top it is set by ``core_clk`` at
ss_100C_1v60, in the functional mode (the shift mode gives the same to
1 ps). What it counts:

.. list-table::
   :header-rows: 1

   * - Item
     - The command's figure
   * - sinks
     - clock pins of the level's own flip-flops and latches, the lockup
       latches included. The SRAMs' ``clk0`` and ``clk1``, the quads'
       ``core_clk`` pins (and so the quads' registers) and clock gates are
       left out.
   * - edge
     - the edge that makes the sink act. A flip-flop counts at the rising
       edge of ``CLK``, a lockup latch (``sky130_fd_sc_hd__dlxtn_1``) at
       the falling edge of ``GATE_N``, which opens it.
   * - latency
     - the mean of the early and the late arrival of that edge, less the
       time of the clock's edge. The 5% derates of the SDC therefore cancel
       to first order.
   * - pairs
     - none. The latest and the earliest sink are compared whether or not
       a path joins them, so common-path credit and clock uncertainty take
       no part.

``scripts/command_skew.sh RUN OUT`` explains the figure of one sign-off
run. For each session under ``RUN/timing/MODE/CORNER`` it runs
``command_skew.tcl`` in openroad on the inputs that the command's own
script there names (database, Liberty views, SPEF, SDC and its variables),
and measures the latencies with the procedures that the SDC sources. Four
sessions (``THREADS``) run side by side with one thread each, and the
top's six take about a minute. Each session writes ``sinks.tsv``,
``spread.tsv`` and ``related.tsv`` to ``OUT/MODE/CORNER``. The script
prints the spread of every session and clock, the pair that sets the
figure with its early and late arrivals, and the widest skew between sinks
that a path may join. It reads the run and writes only to ``OUT``. It
fails when the widest spread differs from ``clock_skew_ns`` by more than
0.005 ns, when a session fails, or when the run has no clocks check (the
case ``command_skew`` of ``check_cases.sh``).

The table gives the pair that sets the figure in the sign-off runs of
release 1.1 (``build/signoff/pickerel_xmux``), of release 1.2, run E34
(``build/signoff/pickerel_xmux_sector_enables``), and of release 1.3, run
T10 (``build/signoff/pickerel_xmux_spares``), at ss_100C_1v60 in the
functional mode, in ns. Releases 1.1, 1.2 and 1.3 are no longer handed off
and are built at commit ada6cd6, in whose build these folders hold their
runs (records "Release 1.1", "pickerel_xmux: the sector enables ECO
(release 1.2)" and "Spare cells (release 1.3)").

.. list-table::
   :header-rows: 1

   * - Release
     - Figure
     - Latest sink, early/late, latency
     - Earliest sink, early/late, latency
   * - 1.1
     - 0.699
     - ``u_alloc4/table_flags[74]$_DFF_PP0_/CLK``, rising, 3.466/3.831,
       3.648
     - ``scan_lockup_7_1/GATE_N``, falling, 2.801/3.096, 2.949
   * - 1.2
     - 0.759
     - ``u_config/delay[12]$_DFF_PP0_/CLK``, rising, 3.523/3.894, 3.708
     - ``scan_lockup_7_1/GATE_N``, falling, 2.802/3.096, 2.949
   * - 1.3
     - 0.748
     - ``spare_c4_flop_0/CLK``, rising, 3.534/3.906, 3.720
     - ``scan_lockup_7_1/GATE_N``, falling, 2.823/3.120, 2.972

``scan_lockup_7_1`` ends scan chain 7. It captures from
``u_seq5/u_valid/g_group[43].flags[1]`` and drives only ``scan_out[7]``,
so no path joins it to either latest sink. A falling edge passes the
tree's buffers faster than a rising one at ss_100C_1v60, and the latch's
falling edge arrives 0.351 ns before its rising edge (3.299 ns). Over the
flip-flops alone the spread is 0.532 ns in release 1.1 and 0.592 ns in
release 1.2, from ``u_seq3/u_valid/g_group[25].flags[9]$_DFF_P_/CLK``
(3.116 ns) to the same latest sinks.

In release 1.2 the latest sink is ``u_config/delay[12]``, a register of
the top before the ECO, on the leaf ``clock_leaf527_clock``, which the ECO
gave the new register ``u_config/sector_off[1]``. Its latency rose by
0.140 ns:

* 0.025 ns on the leaf itself, which has 11 loads for 10 (pin capacitance
  21.4 to 23.8 fF) and was routed again for the new pin (wire 22.7 to
  29.7 fF).
* 0.115 ns before the leaf, in the trunk of rib B0, whose wiring the ECO
  did not change. The ECO's new and rerouted nets run beside it, so the
  extracted capacitance of ``clock_rib_B0_clock`` rose from 225 to 266 fF,
  and those of the rib's later trunk nets by 4 to 10 fF. The rib's buffer
  is 0.031 ns slower and the slew at the next buffer is 0.440 ns for
  0.377 ns, and the delay adds up along the four buffers that follow.

All 1,990 sinks of rib B0 are 0.076 to 0.140 ns later than in release 1.1,
and the 1,406 of rib B3 0.049 ns later. The 12 new registers are not the
latest themselves (``u_config/sector_off[1]`` at 3.706 ns).

The clock tree check differs in three ways. It counts every level, the
quads' registers and the SRAM pins included, takes every sink at its
rising edge, and takes the early and the late arrivals each on their
own. It gave 0.635 ns in release 1.1 and 0.636 ns in release 1.2 at
ss_100C_1v60, both late, between
``u_seq3/u_valid/g_group[25].flags[9]`` and a staging register of
``u_quad2``. The command's figure passes 0.70 ns in release 1.2 only by
comparing a lockup latch's falling edge with a flip-flop's rising edge.
Between the top's own sinks that a path may join (the one's output reaches
a data, scan, reset or set input of the other), the widest skew on rising
edges is 0.507 ns in release 1.1 and 0.549 ns in release 1.2, from
``u_alloc0/retire_flags[0]`` to ``u_seq0/u_valid/g_group[60].flags[12]``
(0.522 ns early and 0.577 ns late).

In release 1.3 (run T10, ``build/signoff/pickerel_xmux_spares``) the
latest sink is the spare flop of cluster 4, which stands on a leaf of rib
B0 with its reference; its D is tied and its Q feeds only the next flop's
scan input, so in the functional mode no path joins it to any sink. The
lockup latch stands 0.023 ns later than in release 1.2, the latest sink
0.012 ns later, and the figure is 0.011 ns lower. Between sinks that a
path may join the widest skew is 0.550 ns, the same pair as in release
1.2. The quad's figure is 0.509 ns in release 1.3 (0.509 in release 1.1), set
again by a lockup latch's falling edge (``scan_lockup_7_1``); its widest
skew between sinks that a path may join is 0.231 ns.

IR drop across the levels
-------------------------

The specification allows 3% of the supply per rail. The levels share it:
2.4% for the top level, the quads' supply pins included, and 0.6% inside a
quad. Since the drops add, ``ir_drop_sum.tcl`` (tclsh) adds, for each rail
and each quad copy, the top's worst drop at that quad's supply pins to the
quad's own worst drop, and judges the sum against 3%.

It reads the voltage files that the ``ir`` check of each level's sign-off
run leaves in ``build/signoff/NAME/ir/NET.voltage.csv`` (columns
``Instance``, ``Terminal``, ``Layer``, ``X location``, ``Y location`` and
``Voltage``). A file whose voltages lie below half the supply is a ground
rail, and its drop is the voltage itself. Each level must have exactly one
power and one ground rail, and the top's files must hold rows for all three
quads. The supply is 1.80 V (the power corner tt_025C_1v80) unless
``IR_SUPPLY_V`` says otherwise.

Utilization and outline
-----------------------

``utilization.tcl`` (openroad) counts the area of every standard cell of
the top and, three times, of the quad (its final DEF, read component by
component), taps and antenna diodes included and fill and decap left out,
adds the twelve SRAMs, and divides by the top's core area. The limit is
55%. The die's width over its height must lie within 1% of 1.6, because the
die's edges lie on the site and row grid.

Floorplan and scan policy
-------------------------

``floorplan_policy.tcl`` holds a placed level and the flow's settings
(``flow/NAME/settings.tcl``) to the plan. It reads a database (in the
router, as the flow's stages do) or a DEF with the kit's LEFs and the
macros' views. It is meant for CI, after placement.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - utilization
     - at the top, as in ``utilization.tcl``; the quad alone has no limit
       and its figure is printed
   * - pins
     - each pin lies within 1 um of its edge. Top: lanes and ``fwd_clk*``
       west, ``sec*`` east (sectors 0 to 2 in the north half, 3 to 5 in the
       south half), ``ro_in_*`` and ``bx_clk`` north, ``ro_out_*``, the
       clocks, resets, test and scan pins south. Quad: lanes and ``fwd_clk``
       west, ``stg*`` east
   * - lane order
     - every pin of lane L lies south of every pin of lane L+1; each
       forwarded clock lies between the second and third lanes of its quad
   * - layers
     - ``signal_layers`` ends at met4, ``clock_layers`` at met4 or below,
       and every signal pin is on met1 to met4
   * - macros
     - twelve SRAMs in four rows of three; rows 0 and 2 in R0, rows 1 and 3
       in MX
   * - keep-outs
     - no cell closer to an SRAM than ``macro_halo``
   * - scan
     - eight chains, every flip-flop a scan flop on a chain, the longest
       and the shortest within 1% of the longest, a lockup latch at each
       change of clock, no chain ending on a synchronizer's first stage

Scan chain trace
~~~~~~~~~~~~~~~~

The chains are traced in the netlist, apart from the stitching step: from
``scan_in[k]`` through the scan data pins (``SCD``) of scan flops, lockup
latches, buffers and inverters, to ``scan_out[k]``. A chain that stops,
forks, loops or ends at another port fails and is not counted.

The clock of a flop or latch is the input port at the root of its clock
net, reached back through the tree's buffers and inverters and through
clock gates. Where the clock changes between two flops of a chain, a lockup
latch must lie between them, and every lockup latch must be a
``sky130_fd_sc_hd__dlxtn_1`` on the clock of the flop before it, so that it
holds that flop's bit through the low phase. A clock that reaches no port
fails. The last flop of a chain must not be a synchronizer's first stage
(the register ``sync_stage1`` of the synchronizer wrappers), whose output
feeds only the second stage. Every latch must be on a chain.

In a placed layout the quads are blocks. A chain enters a quad at
``scan_in[j]`` and counts the quad's chain j from the quad's own trace,
which also gives the clocks of its first and last flops and whether a
lockup latch ends it, so the quad runs first. ``scan_chains.tcl``
(openroad) runs the same trace on the final netlists. At the top it links
the top's netlist flat with the quad's netlist for all three copies, so
the chains are traced through the quads' own cells, and their clocks are
named at the top's pins. It reads the kit's LEFs from ``TECH_LEF`` and
``SC_LEF`` where the Makefile exports them, and otherwise from the
platform in ``FLOW_HOME``, and the kit's SRAM LEF.

Each run writes its lengths to ``build/checks/scan_chains/NAME.txt``, for
the level above and the shift simulation, only when every chain runs from
end to end. It holds one line for each chain::

    chain 1 flops 621 latches 2 inverted 0 first fwd_clk last core_clk held 1

Scan shift simulation
---------------------

``scan_shift.sh LEVEL`` builds the final netlist in Verilator with the
kit's cell models (``-DFUNCTIONAL -DUNIT_DELAY=``) and a pin model of the
SRAM, whose contents take no part in shifting. With ``test_mode`` = 1,
``scan_en`` = 1, ``rst_n`` high and every clock pin driven by one 25 MHz
clock, it shifts a different 256-bit pseudo-random pattern into each of the
eight chains and records ``scan_out``. Inputs change 10 ns after each
rising edge and outputs are sampled 5 ns before the next, after the lockup
latches at the chain ends have opened. A chain passes when the pattern
comes out after exactly its traced length, and not after one cycle less or
more. A chain that fails is reported with the delay at which the pattern
does come out, if any. The lengths must come from a trace newer than the
netlists, so ``scan_chains.tcl`` on the same final netlists runs first.
The top is built from its own final netlist with the quad's final netlist
for the three copies. Because every clock pin gets the same ideal clock, a
missing lockup latch does not show here, and the trace checks the latches.

Verilator builds the bench with ``-j THREADS`` (4 unless ``THREADS`` is
set), for its own passes and for the compile, and with
``--output-split-cfuncs 500``. With Verilator's default split, the top's
update code stood in functions of up to 81,000 lines in one file, and one
compiler process spent 9 minutes on that file while the other threads had
finished. Functions of at most 500 statements spread the compile over the
threads. At 200 statements or fewer, Verilator's inlining of small
functions joins the pieces into large functions again (at 100, one of
128,000 lines, and a compile of 221 s). The option changes only how the
C++ is cut into functions; both levels print the same chain lines as
before, and the ``scan_shift`` bad case fails with the same lines.

Build and run of the shift simulation on release 1.0's final netlists, one
run each: verilation (Verilator's wall time less its compile), compile and
run, in seconds.

.. list-table::
   :header-rows: 1

   * - Level
     - Default split, 4 threads
     - Functions of 500, 4 threads
     - Functions of 500, 8 threads
   * - top
     - 62.6, 561.3, 2.9 (627 in all)
     - 65.0, 41.0, 2.8 (109 in all)
     - 64.3, 32.8, 2.9 (100 in all)
   * - quad
     - 8.4, 9.5, 0.05 (18.0 in all)
     - 9.2, 5.8, 0.05 (15.2 in all)
     - 8.4, 4.4, 0.05 (12.9 in all)

Verilation is now the larger part at the top, and more threads do not
shorten it.

Scan results of the layouts of commits f85592c and 72fd374 and of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace and the shift simulation were run on the final netlists that the
sign-off runs of each layout read (``layout/final.v`` of each level), the
later times by ``make checks``. Both pass at both levels, with the same
chains in all three layouts (release 1.0: ``runs/2026-12-26-release-1.0.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Chain lengths, chains 0 to 7 (flops)
     - Apart
     - Lockup latches
     - Changes of clock
     - Shift
   * - quad
     - 620, 621, 620, 621, 620, 620, 621, 620
     - 0.16%
     - 9
     - 1
     - 8 of 8 chains in exactly their length
   * - top, with the quad's netlist three times
     - 3399, 3403, 3399, 3402, 3399, 3400, 3402, 3399
     - 0.12%
     - 36 (9 in the top's own cells)
     - 9
     - 8 of 8 chains in exactly their length

Every one of the 27,203 flops at the top is a scan flop on a chain, and no
chain ends on a synchronizer's first stage. In release 1.0's ``make checks``,
before the split of the build, the shift simulation took 18 s for the quad
and 10 minutes for the top, almost all of it the build (Verilator's log of
the top: 607.6 s, of which 538.2 s compile).

Four-state reset simulation
---------------------------

``scripts/xcheck_quad_bench.v`` and ``scripts/xcheck_top_bench.v`` run the
RTL in four states in the team's simulator (``tools/xcheck.sh LEVEL``).
The clocks run at their functional frequencies in unrelated phases, and
every input is driven to known values. ``rst_n`` falls at 10 ns and is held
low for 200 ns. It must fall after time 0, because a register whose clock is
gated off during reset is cleared only by the edge of its asynchronous
reset. The lanes carry one data word per crossing with random partition and
strips. At the top, lane 11 sends a geometry write in place of every fourth
word, and at the quad the configuration and pop inputs are random. From four core
cycles after the resets are released, for 6,000 (top) or 4,000 (quad) core
cycles, the control outputs are sampled in the middle of each core cycle:

* top: ``sec0_valid`` to ``sec5_valid``, ``ro_out_valid`` and ``scan_out``;
* quad: ``stg0_valid`` to ``stg3_valid`` and ``grid_alive``, ``grid_held``,
  ``grid_seen`` and ``grid_seen_bx``.

The first unknown value of each is an error, which fails the run. A
passing run also prints in how many of the checked cycles a valid output
was high, which shows how far the traffic reached.

Measured latency
----------------

The specification's latency runs from the read of a word's second beat
from its lane FIFO to the sector output register, which the pins do not
show. ``tests/cases/latency/extra_register.sh`` measures it: it makes the
bench (``make bench``), binds the read probe
``tests/cases/latency/read_probe.sv`` into every lane reader, and runs the
bench's ``latency`` test (``+test=latency +seed=2 +period_ns=9.98``) in
Verilator on the RTL and on a copy of it with
``tests/cases/latency/extra_register.patch``, one register more between
the sector output register and the pins. It passes only where both runs
print ``min_delay_read_latency_cycles``, at most 9 on the RTL and above 9
on the copy, so the copy is its bad case. ``scripts/check_cases.sh`` runs
it, with its outputs in ``build/checks/cases/latency``. Pickerel-XMUX
testbench, section Latency, describes the figure.

Area and power accounts
-----------------------

Two scripts split a level's cell area and power by the step of the flow
that added the cells. They judge no limit. They serve to measure what a
change to the flow recovers, and they fail when an input is missing or
cannot be read, or when their classes do not add up to the total.

``scripts/area_account.tcl`` runs in the router, one session for each
stage checkpoint of a level (``make account LEVEL=NAME``). It reads
``1_synth.v`` with the kit's LEFs and each stage's ``.odb`` from
``build/NAME``, and writes to ``ACCOUNT_DIR/NAME`` (by default
``build/account/NAME``). Fill cells and macros are left out, and tap
cells, diodes and tie cells are counted. A cell counts under the class of
the stage that added it, at the area it had then. The class follows from
the cell's name and master as the flow's scripts and repair steps give
them:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - ``synthesized_logic``
     - cells of ``1_synth.v`` other than clock gates and tie cells
   * - ``scan_swap``
     - the scan flops' area over the plain flops, and the lockup latches
       with their buffers (``scan_lockup_*``)
   * - ``clock_gates``, ``clock_gate_copies``
     - ``sdlclkp`` cells of synthesis; ``clock_gate_copyN`` and ``*_split``
   * - ``clock_trunk``
     - ``clock_spine``, ``clock_rib_*`` and the quads' branch
       (``quad_clock_*``) at the top; ``*_levelN_M`` and ``*_middleN_M`` in
       the quad
   * - ``clock_leaves``, ``clock_delays``, ``clock_builder``
     - ``clock_leafN``, ``*_leafN`` and ``PORT_leaf_N``; ``*_delayN`` and
       ``clock_balanceN``; the tree builder's ``clkbuf_*``
   * - ``port_buffers``
     - ``inputN``, ``outputN``, ``port_buffer_N``
   * - ``design_repair``
     - ``load_slewN``, ``max_capN``, ``wireN``
   * - ``placement_rebuffer``, ``setup_rebuffer``
     - ``rebufferN`` added in ``3_1_global_place`` and ``3_3_place_repair``,
       whose timing-driven placement keeps the buffers of its own repair;
       ``rebufferN`` added in ``4_cts``, ``5_1_global_route``,
       ``5_3_eco``, ``5_4_recover`` and ``5_5_clock_slew`` by setup repair
   * - ``setup_restructure``
     - ``remapN``, logic that setup repair rebuilt
   * - ``hold_buffers``
     - ``holdN``
   * - ``antenna_diodes``, ``antenna_repair``
     - ``diode_2`` cells (``ANTENNA_N``, ``port_diode_N``); the antenna
       repair's repeaters and gates with an open output (``antbufN``,
       ``antloadN``)
   * - ``tie_cells``, ``tap_cells``
     - ``conb_1``; ``tapvpwrvgnd_1``

A later change of master counts as sizing of the stage that made it: the
scan twins in ``2_2_scan_swap``, ``design_sizing`` in ``3_1_global_place``
and ``3_3_place_repair``, and ``setup_sizing`` in ``4_cts``,
``5_1_global_route``, ``5_3_eco`` and ``5_5_clock_slew``, and ``recovery_sizing`` in
``5_4_recover`` (cells sized down for area and power, and those that its ECO
rounds size up again). Design and hold repair run in these stages too,
and the cells that they resize fall into ``setup_sizing`` or
``recovery_sizing``. A clock cell keeps its own class. A new cell that fits
no class, and a change of master in any other stage, count as
``unclassified`` and are listed in ``STAGE.unclassified.txt``. Each
stage's classes must add up exactly to its cell area, or the step fails.
``account.txt`` gives the classes of every stage, the cells of each origin
at their present size, and the area that each stage added, removed and
resized.

Two more steps follow the rebuffered nets of the last stage. From each
``rebufferN`` cell the net is followed back through repair cells
(rebuffer, design, hold and antenna repair) to the first other cell or an
input port, the driver, and from the driver forward to the first cells
that are not repair cells, the sinks. Diodes are not sinks. The driver and
sinks are named by unit, the first level of the instance name
(``u_seq0``, ``u_bank3``, ``u_quad1``, ``g_lane[2]``). A port or port
buffer is ``port``, and the level's own cells are ``top``. The second step
reads ``3_4_detail_place`` as that stage reads it (``load_stage``, then
``estimate_parasitics -placement``) and takes each driver's setup slack,
the worst over the stage's scenes. The placer's rebuffer cells are in
place at that stage, so the slack is the one before setup repair.
``rebuffered.txt`` gives the groups by kind of unit (numbers as ``N``) and
the rebuffer cells in x bands of 400 um, ``rebuffered.units.txt`` the
groups by unit, and ``rebuffered.slack.tsv`` each driver.

``scripts/power_account.py`` (python3) reads each level's sign-off run
(``make power_account``, runs from ``ACCOUNT_SIGNOFF``, by default
``build/signoff``): the table ``power/instances.tsv`` of each instance's
power, and ``power/clocks.log``, in which the power run names each cell
whose output carries a clock (``GROUP clock``) and each register
(``GROUP sequential``). A line that does not have six fields, numbers
among them, stops the script. The classes are taken in this order: macros
(masters outside the kit), the clock network (the cells that carry a
clock, by kind as in the area account), registers, repair buffers by name
(rebuffer, slew and load, hold, port buffers), other cells (taps, fill,
diodes, tie cells, antenna repeaters), and combinational logic, the rest.
The classes must add up to the table's total. The sign-off figure
``power_mw`` adds to the table each quad's own run and the configuration's
estimate for the SRAMs, and the script shows that difference.

On release 1.0 (the layout of commit 06a158f, ``make account`` and ``make
power_account``), the top's 21,424 rebuffer cells hold 133,375 um2 at
``6_final``: 17,270 cells (107,696 um2) from the placer's timing-driven
repair and 4,154 (25,680 um2) from setup repair. They draw 32.7 mW of the
table's 176.3 mW at tt.

``scripts/check_cases.sh`` runs both on a bad input: a stage list whose
floorplan checkpoint is missing (``tests/cases/account_area``) and a power
table with a line cut short (``tests/cases/account_power``).

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later logic fix can
be made in the metal layers alone (mcon to met4).
``scripts/spare_check.py`` (python3) holds a spared level's final layout
to the plan's rules for them::

    python3 scripts/spare_check.py [--map FILE] [--lef MACRO_LEF ...] \
        DEF CELL_LEF TECH_LEF LEVEL REACH_FILE

It reads the level's final DEF, the kit's cell LEF, the technology LEF
that the flow uses (``TECH_LEF`` in the level's ``flow.vars``), for its
vias, and the reach file ``eco/spares/reach.txt``, whose lines are
``LEVEL UNIT MAX_UM`` (``*`` for the level's default). The spares are the
components named ``spare_c<k>_<type>_<n>`` and ``spare_c<k>_tie``, and the
nets of cluster k are ``spare_c<k>_lo``, ``spare_c<k>_hi`` and
``spare_c<k>_q``. Names are compared as the DEF writes them, escapes
included. At the quad level the spares are the quad's own. Each item
prints ``PASS`` or ``FAIL`` with its figures and, on a failure, the count
at fault and the first of them.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - ``ties``
     - Every input of a spare gate is on its cluster's tie net at the plan's
       level and every output is on no net. An input is tied low, or high
       where a low alone would fix the output (NAND inputs, B1 of
       ``o21ai``, B_N of ``nor2b``) and so hide a stuck pin. Each tie net
       is driven by its cluster's tie cell.
   * - ``flops``
     - Each spare flop has D low and RESET_B high and follows a reference,
       the scan flop whose Q reaches its SCD. Its CLK is on the
       reference's leaf, which a clock buffer or inverter drives and never
       a clock gate, its SCE is on the reference's scan enable, and its Q
       (``spare_c<k>_q``) goes to exactly one scan flop's SCD. It stands at
       most 40 um (Manhattan, between cell origins) from its reference,
       and a reference has one spare.
   * - ``nets``
     - No spare pin is on a net outside ``spare_*``, except the spare
       flops' CLK, SCE and SCD. A tie net reaches only its own cluster's
       spares.
   * - ``li1``
     - No ``spare_*`` net has an li1 wire or shape, and each of its mcon
       vias lands its li1 within the li1 of a pin on that net. No other
       net's li1 overlaps a spare's box, except an mcon landing on a pin of
       that spare that is on the net.
   * - ``access``
     - Every spare pin is reached by its own net's mcon (its own met1 on a
       met1 pin) or has a place on its li1 where one of the kit's mcon vias
       with its met1 keeps 0.14 um of met1 spacing, measured corner to
       corner, from every other net's met1. Power rails, other cells' met1
       pins and obstructions count.
   * - ``reach``
     - For each unit, the largest distance from a logic cell's origin to
       the nearest cluster centre (the mean of its spare gates' origins; the
       flop stands by its reference and the tie cells are left out), against
       the unit's line of the reach file or else the level's default. One
       line a unit.
   * - ``counts``
     - Names follow the plan's pattern, each spare is its type's cell, and
       each cluster has one tie cell, or two where its flop, standing more
       than 50 um away, has its own (``spare_c<k>_tie_1``, nets
       ``spare_c<k>_lo_1`` and ``spare_c<k>_hi_1``). The line gives the clusters and the
       spares by type, and one line a cluster follows with its centre and
       the units within reach of it.

The items follow from the review of the change. The base layers end at
li1, so a wire of li1 on a spare net, or another net's li1 over a spare,
could not be changed without a new base mask. A spare's pins are on li1
and a metal-only change reaches them by a new mcon, so held met1 over a
pin makes the spare unusable unless a held net moves. A spare helps only
within a short wire of the logic it fixes, and the sequencers' read
channels, between SRAM rows, need clusters of their own, which the reach
of those units shows. A spare flop with its scan enable left open or tied
breaks the shift or makes SCD a functional path, and one on a clock gate's
output is not a general flop, so each follows a register of a
free-running leaf into its chain.

A unit is the first part of a cell's hierarchical name (at the quad,
whose netlist is flat, up to the first ``.``), and cells without one form
the unit ``top``, the repair buffers among them. Logic cells are
the kit's cells other than fill, decap, tap and diode cells, spares and
the cells that drive a clock net (the tree's buffers and the clock gates).
Every mcon via carries a pad of li1, so the li1 item admits exactly those
whose pad lies on a pin of the net. Where a hold repair puts buffer or
delay cells or inverter pairs into a chain joint, the flops item follows
them and counts them, and fails a joint that inverts. The shapes of macros are read only from the LEFs given with
``--lef`` (at the top the SRAM's and the quad's), and the first line names
the masters that have no LEF. The access item looks 1.5 um around each
spare, and the rows stop 10 um from every macro.

With ``--map FILE`` the script writes the spare map for the hand-off: a
first line ``# generated by scripts/spare_check.py from DEF``, then one
tab-separated line a spare with its name, cell, x and y in um,
orientation, cluster and the units within reach of that cluster. A unit
is within reach of a cluster where one of its logic cells lies within the
unit's reach of the cluster's centre.

The DEF must hold its sections in the standard order, COMPONENTS before
PINS, SPECIALNETS and NETS. A statement that cannot be read, a missing
section, a section whose count differs from its head, or an unknown via
stops the check with ``FAIL read``, and a layout without a spare fails
every item with ``no spare cell``. On the final layout of run E34 (the
sector enables ECO's top, without spares, built at commit ada6cd6) every
item fails so, after 6 s and 370 MB for its 154 MB DEF.

The cases in ``tests/cases/spares/`` are written by ``make_cases.py`` in
that folder, which places the pins' vias from the kit's cell LEF. Two
clusters stand between the registers of two units (``u_a``, ``u_b``) on
one clock leaf and one scan chain, with a hold buffer in one chain joint.
``scripts/check_cases.sh`` passes only where ``good.def`` passes every item
and writes its map, and each bad case fails its own item.

The spares are ECOs on each level's own final layout
(``eco/spares/eco.mk``). ``make checks_spares`` (``eco/spares/release.mk``)
runs the spare check of both levels and these checks of the spared
layouts, every step, and fails if any failed:

* ``make spares_frozen`` at each level compares the committed frozen table
  of the spares' sign-off configuration
  (``signoff/LEVEL_spares.frozen.toml``) with the one that
  ``flow/spares/frozen_toml.py`` writes from the start layout and the
  place stage's cells, and fails where they differ;
* the held-wiring check (``flow/eco/held_wiring.py``) fails where a net
  that no route of the spares listed differs in wiring from the start
  layout;
* ``scripts/abstract_diff.py`` compares the spared quad's abstract with the
  quad's own (``build/xmux_quad/views/xmux_quad.lef``): the size and every
  pin must be the same, and the obstructions of each layer, merged into
  regions, may change only on met2 and the wells. Its cases in
  ``tests/cases/abstract/`` pass obstructions cut another way and fail a
  moved pin and a grown obstruction;
* the quad's scan chains, scan shift and capture skew on its spared
  netlist;
* ``make checks_top``: the top's checks on the spared sign-off runs of both
  levels (scan chains and shift, capture skew, clock tree, flat timing, IR
  drop sum, utilization and the four-state check), with the quad's
  exceptions from its spared configuration.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Item
   * - ``bad_tie_level``
     - a NOR input tied high
     - ties
   * - ``bad_tie_functional``
     - a NAND input on a functional net
     - nets
   * - ``bad_output_net``
     - an inverter output driving a gate of ``u_b``
     - ties
   * - ``bad_flop_gated``
     - a spare flop and its reference on a clock gate's output
     - flops
   * - ``bad_flop_sce``
     - a spare flop's SCE on another net than its reference's
     - flops
   * - ``bad_li1_spare``
     - a tie net drawn partly in li1
     - li1
   * - ``bad_li1_other``
     - a functional net's li1 wire across a spare
     - li1
   * - ``bad_access``
     - a functional net's met1 over an open output
     - access
   * - ``bad_reach``
     - a cell of ``u_b`` 123 um from the nearest cluster, its reach 100 um
     - reach
   * - ``bad_counts``
     - a ``buf_1`` where the plan has ``buf_4``
     - counts
   * - ``bad_none``
     - no spare
     - every item
   * - ``bad_unreadable``
     - a via that no LEF or DEF defines
     - read

Hand-off verdict
----------------

``scripts/handoff.sh`` (``make handoff``) builds the one package, that of
the spared layouts of both levels, and then reads it. Each of its checks
writes a log and its exit status (``LOG.status``): the package read in
OpenSTA at each mode and corner (``check_MODE_CORNER.log``), the capture
skew of both levels and the clock tree of the top. A check passes only on
a zero status and, where the check prints a verdict, on its PASS verdict
(``capture_skew top: PASS``, ``capture_skew quad: PASS``,
``clock_tree top: PASS``) as the last line of its log. A missing log or
status fails, and so does any warning or error in a package read. The
hand-off fails if any check fails. ``scripts/handoff.sh verdict LOGS``
judges the logs in the folder LOGS alone.

The hand-off also fails where a view's SPEF or the sign-off run's
parasitics of the same corner is missing or empty, or where the two
differ beyond date and divider.

``scripts/check_cases.sh`` runs the verdict on three cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Logs
     - Expected
   * - ``handoff_good``
     - ``tests/cases/handoff/logs``, every check passed
     - passes
   * - ``handoff_clock_status``
     - the same, with the top's clock-tree log and status from the
       clock-tree check on the ``two_levels`` case, which fails
     - fails on the clock-tree check's status, and on no other check
   * - ``handoff_clock_verdict``
     - the same log under a status of 0
     - fails on the clock-tree check's FAIL verdict, and on no other check

The project's test run
----------------------

``make test`` runs ``tests/run``, as CI runs it. Each step writes its log
to ``build/ci/STEP.log``. A step that fails fails the run, unless
``signoff/pending`` lists it as ``ci_STEP`` with a reason, which makes it a
listed miss. The steps, in order: ``bench`` (``make bench``), the sign-off
lock of each level, the sign-off command's function checks of each level
(``--only design,bench,coverage,mutants``), ``top_directed``,
``quad_bench``, ``flow``, for each level the gate, equivalence, the
floorplan and scan policy and the early sign-off run on the placed
layout, then ``gate_case``, ``check_cases`` (``scripts/check_cases.sh``)
and ``eco_route_case``.

* ``top_directed`` (``tests/top/run.sh``) runs the top's directed tests in
  Verilator: the schedule test, with the quads replaced by
  ``tests/top/quad_stand_in.v``, and the head's distance around the
  orbit's wrap. It takes the top's files from ``design.json``, less the
  quad's own file, and passes only on each bench's ``BENCH PASS``.
* ``quad_bench`` (``tests/quad/run_bench.sh``) runs the quad's own bench on
  the files of ``designs/xmux_quad.json``, one run a seed (seeds 1 to 8
  unless ``SEEDS`` is set), and passes only when every seed ends in
  ``BENCH PASS``.

Running the checks
------------------

The scripts run from the project's root and read the sign-off runs under
``build/signoff/``. Environment variables point them elsewhere, for example
at the flow's own outputs.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Inputs (defaults)
   * - capture skew, clock tree, flat timing
     - ``scripts/sta_check.sh CHECK top|quad``
     - ``TOP_SIGNOFF``, ``QUAD_SIGNOFF`` (the sign-off run's folder,
       ``build/signoff/NAME``), or each file alone: ``TOP_NETLIST``,
       ``QUAD_NETLIST`` (``layout/final.v`` in that folder), ``TOP_SPEF``,
       ``QUAD_SPEF`` (``parasitics/%CORNER%.spef`` in that folder);
       ``CHECK_CONFIG`` (``signoff/NAME.toml``) or ``CHECK_SDC``,
       ``QUAD_CONFIG`` (``signoff/xmux_quad.toml``) or ``QUAD_SDC``;
       ``CHECK_OUT`` (``build/checks``), ``CHECK_TIMEOUT`` (900 s)
   * - IR drop sum
     - ``tclsh scripts/ir_drop_sum.tcl [TOP_IR QUAD_IR]``
     - ``build/signoff/NAME/ir``, ``IR_SUPPLY_V`` (1.80)
   * - utilization
     - ``openroad -exit scripts/utilization.tcl``
     - ``TOP_LAYOUT``, ``QUAD_DEF`` (``build/signoff/NAME/layout/final.def``),
       ``TECH_LEF``, ``SC_LEF``, ``MACRO_LEFS``
   * - floorplan and scan policy
     - ``CHECK_LEVEL=quad|top`` with the router or openroad,
       ``scripts/floorplan_policy.tcl``
     - ``LAYOUT`` (``build/NAME/3_4_detail_place.odb``), ``QUAD_DEF`` at
       the top (``build/xmux_quad/6_final.def``), ``FLOW_SETTINGS``,
       ``CHAINS_FOLDER``
   * - scan chains of the final netlists
     - ``CHECK_LEVEL=quad|top openroad -exit scripts/scan_chains.tcl``
     - ``TOP_NETLIST``, ``QUAD_NETLIST`` (``build/signoff/NAME/layout/final.v``),
       ``TECH_LEF``, ``SC_LEF`` (the platform's in ``FLOW_HOME``),
       ``SRAM_LEF`` (the kit's), ``FLOW_SETTINGS``, ``CHAINS_FOLDER``
       (``build/checks/scan_chains``)
   * - scan shift
     - ``scripts/scan_shift.sh top|quad``
     - ``TOP_NETLIST``, ``QUAD_NETLIST``, ``CHAINS_FOLDER``,
       ``SHIFT_FOLDER`` (``build/checks/scan_shift``)
   * - four-state reset
     - ``tools/xcheck.sh top|quad``
     - ``XCHECK_RTL`` (``rtl``), ``XCHECK_SEED`` (1)

Bad cases
---------

Each check has a small bad case, in ``tests/cases/checks/`` unless the
table names another place, and ``scripts/check_cases.sh`` runs every check
on its case. It passes only
where each check fails on its limit; a check that passes its bad case, or
stops without its verdict line, fails it. The load cases pass only where
the flat load stops with the error that names their fault.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Check that catches it
   * - ``two_levels``
     - a top and a quad netlist with parasitics, the top's names escaped
       and its SPEF divided by ``|`` as the extraction writes them; lane
       bit 5 passes three delay cells, and the top's core_clk registers sit
       behind five
     - capture skew (quad and top), clock tree (core_clk insertion and
       skew), flat timing (hold from the quads to the top)
   * - load cases, made from ``two_levels`` at run time
     - a missing quad SPEF; a top SPEF of its first four nets; a top SPEF
       cut inside a net; ``fwd_clk0`` without its one load, which lies in
       quad 0; a quad SPEF that names an instance the netlist lacks
     - the flat load of capture skew, clock tree and flat timing
   * - ``ir_drop``
     - 45 mV at ``u_quad1``'s power pins and 14 mV inside the quad
     - IR drop sum (3.28%)
   * - ``floorplan``
     - lanes 1 and 2 swapped, a pin on met5, signal layers to met5, a flop
       without scan, chains of 3 and 4 flops; a top die too small for its
       SRAMs
     - floorplan and scan policy, utilization
   * - ``scan_chains``
     - a quad and a top netlist of three such quads; a scan input tied low,
       a change of clock without a lockup latch, a lockup latch on the
       wrong clock, a flop clocked by a tie cell, a chain ending on a
       synchronizer's first stage, at the top also a quad chain without a
       lockup latch at its end and a top chain ending on a first stage
     - scan chains (quad and top)
   * - ``scan_shift``
     - a chain stopped by a clock gate with its test enable tied low, a
       chain cut by a scan input tied low, and a chain one flop longer than
       its trace
     - scan shift
   * - ``xcheck``
     - a staging flag that toggles on each pop and has no reset
     - four-state reset (quad)
   * - ``tests/cases/latency/extra_register.patch``
     - a copy of the RTL with one register more between the sector output
       register and the pins
     - measured latency: ``min_delay_read_latency_cycles`` at most 9 on
       the RTL and above 9 on the copy, or the case fails
   * - ``tests/cases/handoff/logs``
     - the clock-tree check failing, by status and by verdict
     - hand-off verdict (see `Hand-off verdict`_)
