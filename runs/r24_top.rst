r24: the top on r23's slice
===========================

r24 is the top built on the RTL of 5a5208b, the first top of the mended RTL.
It was placed and routed on the views of r23's base routed layout, so that
it could run while the slice's ECO stage routed, and its ECO stage reads the
views of the slice's ECO layout, which sign-off reads too. ``make top`` does
the same since 0cd591f and 637b019.

Clock balance against the slice
-------------------------------

The top delays the spine's clock until its registers meet the slice's port
registers, at the slice pin's arrival plus ``SLICE_CLOCK_INSERTION_PS``. That
figure was 305 ps, from r11. ``scripts/slice_port_arrival.tcl`` on r23's
base layout, with the flow's extraction at SS, reads:

.. code-block:: text

   slice_port_arrival 6_final: input registers 281, median 325.5 ps; output registers 190, median 325.0 ps; all 325.5 ps

The figure is now 325 ps (5194a31). With the tree's 25 ps delay buffer the
result is the same as at 305: one buffer ahead of the spine buffer, the
spine's medians at 546 and 553 ps against a target of 556 ps.

Base views against ECO views
----------------------------

The slice's ECO stage leaves its pins, outline and clock tree alone. The LEF
of the ECO layout equals the base layout's, and ``runs/r24/view_shift.py``
compares the Liberty views arc by arc:

.. list-table::
   :header-rows: 1

   * - arcs of the functional pins
     - SS
     - FF
   * - clock to output
     - +5.0 ps (``lvl_data[13]``)
     - +2.5 ps
   * - setup
     - +4.9 ps (``nt_data[32]``)
     - -2.9 ps
   * - hold
     - +5.1 ps (``nt_data[7]``)
     - +2.7 ps
   * - clock tree path (``clk``, min and max)
     - +2.4 ps
     - +1.2 ps

The scan and reset pins moved further (``rst_n`` setup -127.6 ps, the
``scan_in[1]`` hold -25.9 ps at SS), both towards more slack.

Base layout
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (4 threads, 8 at detailed route)
     - result
   * - floorplan and placement
     - about 9 min
     - 235 input and 177 output buffers, 2,383 buffers on 527 nets
   * - clock tree and repair
     - 5 min
     - 1,543 hold buffers; setup +89.4 ps, hold +5.0 ps (flow's estimate)
   * - global route and repair
     - 17 min
     - 525,322 um, no overflow; 29 buffers on 15 nets for slew, 609 hold
       buffers
   * - detailed route
     - 1 h 21 min, 19.7 GB peak
     - 440,678 um, 0 violations after 29 passes, beside the slice's sign-off

``signoff run signoff/vauxite_ob.toml --only slack,electrical,clocks -D
top_variant=base -j 4`` on the base layout (with the slice's ECO views, as
sign-off reads them), shortened:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 241 s
           fail slew/func/SS: 9 pins over; worst g_port[2].u_port.u_event_queue.g_entry[2].u_gate.icg_clone_5/ENA 0.3467 ns (at most 0.32), ...
   FAIL  slack        24 of 30 items passed, 243 s
           fail hold/func/SS: -0.014331 ns (at least 0), scan_in[3] to g_port[0].u_port.u_notify_queue.g_entry[6].data_q[22]$_DFF_P_/SI; 1 of 25251 endpoints miss
           fail hold/func/FF: -0.007098 ns (at least 0), u_cfg.rdata[6]$_SDFF_PP0_/QN to u_bridge.answer_rdata[6]$_SDFFCE_PN0P_/D; 70 of 25251 endpoints miss, by 0.2476 ns in all
   PASS  clocks       16 of 16 items passed, 572 s

Setup has +32.8 ps at SS. The hold misses at FF are on the register
read path into the APB bridge's answer registers, whose clock arrives
latest of all (698.9 ps at SS, below). The ECO stage's repair, with the
slice's ECO views, read the same layout at setup +32.82 ps, hold -14.26 ps
and a worst slew of 346.7 ps, and put 15 buffers on 10 nets for slew and
231 hold buffers in (hold +5.00 ps estimated before routing).

Clock tree across both levels
-----------------------------

``scripts/clock_tree.tcl`` on the base layout with the slice's ECO layout,
flat, at SS:

.. code-block:: text

   clock tree of clk, stage final, corner slow, 50805 sinks
   spine      11861 sinks, mean arrival  535.1 to  657.5 ps
   u_slice0    9736 sinks, mean arrival  476.0 to  593.4 ps
   u_slice1    9736 sinks, mean arrival  477.7 to  595.1 ps
   u_slice2    9736 sinks, mean arrival  489.6 to  607.1 ps
   u_slice3    9736 sinks, mean arrival  489.2 to  606.7 ps
   mean arrival     551.6 ps over every sink
   insertion delay  698.9 ps (limit 595)
   skew             181.6 ps (limit 100)

Both still miss the specification's targets, by less than r21's (755.5 ps
and 209.9 ps). The ECO stage does not touch the tree. At TT the insertion
is 532.9 ps and the mean 413.2 ps, at FF 438.4 ps and 335.0 ps (the
integration notes give the ranges).

Flat timing of the same two layouts in func (``scripts/flat_timing.tcl``,
both netlists with their extraction) reads setup +5.6 ps at SS and
+331.4 ps at FF, and hold -29.6 ps at SS (``scan_in[3]`` into a notify-queue
register, the miss that sign-off reads at -14.3 ps with the slice as its
view) and -15.9 ps at FF (TNS -282.1 ps). These are the base layout's, before
the top's hold repair in its ECO stage.

ECO layout
----------

The ECO stage ran again from its start in the tree of 23362a9 (``make
top-eco``), since the first run was stopped in its detailed route. Its
repair was the same (246 cells new or resized), and the route of all 44,143
signal nets went from 15,811 violations to none in 28 passes (1 h 23 min
on 8 threads, 21.3 GB peak, 440,778 um); the whole stage took 1 h 37 min.

``--only slack,electrical,clocks -j 4`` passed all three (setup +36.1 ps at
SS, hold +0.4 ps). The full ``signoff run signoff/vauxite_ob.toml -j 6
--record`` in the tree of 9c55a43, after r23's slice had signed off, took
1 h 41 min, most of it DRC (333 of 1,665 windows):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 466 s
   PASS  rtl          6 of 6 items passed, 401 s
   PASS  gatesim      22 of 22 items passed, 1644 s
   PASS  ir           2 of 2 items passed, 1665 s
   PASS  lvs          7 of 7 items passed, 1817 s
   PASS  mutants      2 of 2 items passed, 3471 s
           note: survivor 13 (all): rtl/slice_input_buffer.sv:42: 'count == 2'd1' stuck at 1 in ...
           note: survivor 107 (control): rtl/slice_secded_decode.sv:39: u_slice2.level_path.n_check.known stuck at 1 in ...
   PASS  drc          3 of 3 items passed, 6026 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS vauxite_ob: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Static IR drop with the bump sources is 1.47% on VDD and 1.78% on VSS, and
the block draws 418.4 mW with each slice at its own run's 102.2 mW.

The project's own checks on the two ECO layouts (``scripts/flat_checks.sh
final``, ``CHECK_THREADS=2``, 86 min) failed flat timing and the clock tree
and passed the SLVT share (5.8%) and the scan shift (2,304 bits through 9
chains of up to 6,335 flops):

.. list-table::
   :header-rows: 1

   * - flat timing
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup
     - +5.6 ps
     - +330.7 ps
     - +374.2 ps
     - +624.5 ps
   * - hold
     - -9.8 ps
     - -9.2 ps (10 endpoints)
     - -10.5 ps
     - -8.6 ps

Every miss starts at a top input port (``scan_in[3]`` into a notify-queue
register, ``ev_data`` into the dispatch register, ``scan_in[0]``). Sign-off
counts those ports' input delays from a spine register at the spine's mean
clock arrival, while flat timing takes a register at the mean over both
levels (``u_slice2/nt_in_data[38]`` at SS). For ``scan_in[3]`` at SS the
launch is then at 508.7 ps against sign-off's 524.5 ps. The worst hold between two registers is +2.6 ps at FF
(``u_regs.stale[8]``). The clock tree across both levels moved a little
with the rerouted clock wires: insertion 688.1, 523.5 and 430.2 ps and skew
180.4, 148.3 and 128.1 ps at SS, TT and FF.

.. image:: r24_top_eco.png

The ECO layout (``scripts/layout_picture.py`` on its ``6_final.def``).

.. image:: r24_top_routed.png

The base layout (``scripts/layout_picture.py`` on its ``6_final.def``).
