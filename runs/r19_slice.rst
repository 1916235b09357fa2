r19: the slice with the retimed replay queue
============================================

The slice was built again from synthesis with ``make slice-final`` and
``make slice-eco`` (8 threads) on the RTL of 6f9ede3 and the flow of
a068c71, on a new machine with an empty build folder. What changed against
r11, and why:

- The replay queue is retimed (8ec812b). r11's worst path, after the
  threshold swaps, ran from a level bank's read through the level word's
  SECDED check into ``cancel``, which then selected all 346 data bits of
  both replay entries; about 290 ps of that path was the cancel's
  buffering to them. The queue now keeps a candidate pair that loads what a
  cancel would load on every edge and a held pair that shifts or holds, and
  the cancel, one edge later, picks between them. The queue's contents seen
  by the issue stage are the same on every cycle. Only ``replay_cancel_q``
  and ``replay_count`` take the cancel.
- The RTL of 8333ac1 (the relocation check in S3, the own array's shorter
  paths), which had no layout before.

Everything else is r11's flow. The whole base flow, synthesis to GDS, took
2 h 31 min, with nothing else on the machine until detailed routing.

Figures by stage
----------------

The flow's own figures, SS for setup and FF for hold, with the parasitics
each stage has:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - notes
   * - synthesis
     - 
     - 
     - 84,555 cells, 18,151 um2 (r11: 18,203 um2)
   * - placement, after its repair
     - -0.32 ps (TNS -0.52 ps)
     - 
     - r11: -1.82 ps
   * - after the tree and its repair
     - -53.38 ps
     - +7.25 ps
     - 1,334 hold buffers (r11: -34.09 ps, +7.60 ps, 1,186)
   * - global route, before repair
     - -205.9 ps (1,706 endpoints)
     - 
     - 0 overflow, 929,609 um (r11: -183.0 ps, 966,550 um)
   * - global route, after repair
     - -23.6 ps (151 endpoints)
     - -24.8 ps
     - r11: -31.4 ps (665 endpoints), -19.2 ps
   * - detailed route
     - -63.55 ps (flow), -26.3 ps (sign-off)
     - -33.5 ps
     - 14 passes, 1 h 31 min, 31.7 GB peak, 1,028,287 vias

The flow's worst path on the routed slice (-58.5 ps in a separate read of
``6_final.odb`` with its SPEF) is ``scan_en`` into the test enable of a
clock gate. The flow's SDC leaves ``scan_en`` free so that shift paths get
hold repair, where sign-off holds it at 0 in ``func`` and gives it the
scan budget in ``shift``. The worst path that both read is the same, at
-26.3 ps:

.. code-block:: text

   378.3  378.3   clock network delay (propagated)
          378.3 ^ pipeline/s5_write[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
   ...  the S5 write enable into the forwarding select, then a ripple
        compare (four MAJx2) ...
    67.4 1397.4 v pipeline/_52297_/Y (AO222x2_ASAP7_75t_R)
     0.1 1397.5 v pipeline/own_s4_removed[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   310.7 1421.7   clock network delay (propagated)
   -26.3   slack (VIOLATED)

No replay-queue register is among the failing endpoints at global route.
They are the own array's (``entry_ahead``, the pro-rata ``reduction`` and
``step_remainder``, ``qpos_data``) and S4's ``own_s4_removed``, and in each
of the worst the launching register is clocked 60 to 70 ps after the
capturing one (for example 397.5 ps against 327.5 ps at SS). At global
route the ungated registers' clock arrives at 338 to 393 ps at SS and the
gated ones' at 322 to 448 ps; after the tree, on placement estimates, both
lay within 328 to 395 ps.

One idea was judged at global route and left out: letting the tree builder
cluster clock gates only within 40 um (``-macro_clustering_max_diameter
40``; the log had read 168 um). From the same placement it reached -27.5 ps
over 439 endpoints after the global-route repair, against -23.6 ps over
151.

Sign-off of the base layout
---------------------------

``signoff run signoff/book_slice.toml --only slack,electrical,clocks -D
slice_variant=base``, from a checkout of 6f9ede3, shortened:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 361 s
           fail slew/func/SS: 14 pins over; worst level_path/_10981_/A1 0.3868 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed, 362 s
           fail setup/func/SS: -0.026338 ns (at least 0), pipeline/s5_write[0]$_SDFF_PP0_/QN to
           pipeline/own_s4_removed[18]$_DFFE_PP_/D; 245 of 20406 endpoints miss, by 1.922 ns in all
           fail hold/func/FF: -0.033525 ns (at least 0), pipeline/s4_single[1]$_SDFFCE_PP0P_/QN to
           pipeline/s4_double[0]$_SDFFCE_PP0P_/SI; 16 of 20406 endpoints miss, by 0.1684 ns in all
   OPEN  clocks       8 of 10 items passed, 748 s
           fail port_skew/func/SS/clk: 0.060815 ns (at most 0.05555), pipeline/s4_word[30]$_DFFE_PP_/CLK
           at 0.4014, mean 0.3405; 2 of 1536 port registers over

So the retiming took the slice's setup from -78.1 ps (r11, 2,210
endpoints, before any swap) to -26.3 ps (245 endpoints) on a base layout.
Hold is worse: the scan inputs between the S4 error flags miss by 33.5 ps,
where the capturing register hangs on a leaf net whose wire takes about 100
ps at FF. The flow's global-route repair stalled on that endpoint for 320
of its 350 hold iterations.

The ECO stage
-------------

The threshold swaps, in their own session as before:

.. code-block:: text

   [INFO FLW-0962] threshold round 3: 8 endpoints under 10.0 ps, worst -8.6 ps; 44 cells swapped faster
   ...
   [INFO FLW-0962] threshold round 7: 1 endpoints under 10.0 ps, worst -8.6 ps; 0 cells swapped faster
   worst slack max -8.61
   worst slack min -33.53

The repair then put 46 buffers in 32 nets for slew, resized 50 cells for the
one setup endpoint left and added 104 hold buffers, and estimated -19.67 ps
setup and +8.01 ps hold before routing.

Its detailed route left 2,784 and then 1,332 violations after its first two
passes (33.7 GB at the peak) and stopped in the third, 51 minutes in, at
DRT-1231 on ``own_entries/prorata/step_remainder[17]$_DFFE_PP_/SI``, a
register that the ECO had not touched. The pin went into the slice's
``ECO_REROUTE_PINS`` beside r11's, and the repair and route were run again
from the swaps' database with the stage's own commands (a change to the
slice's configuration restarts every stage from synthesis, and the RTL had
moved on by then). The second attempt repeated the repair's figures and
routed 171 new or resized cells and 330 nets, the two named nets among them.
Its detailed route took 55 minutes at 8 threads and 34.0 GB at the peak,
with 2,784, 1,338, 1,312, 13, 2, 2 and 0 violations after its seven passes,
and the finish stages then wrote the variant ``eco``. Its picture is r19's
base picture again, since the ECO moves no cell but its own.

Sign-off of the ECO layout
--------------------------

``signoff run signoff/book_slice.toml --only
slack,electrical,clocks,lvs,routing`` (the variant ``eco`` is the
default), from the checkout of 6f9ede3, shortened. Its two FAIL lines came
only from that checkout's pending rows for electrical and clocks, which had
nothing left to cover and are removed here:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 140 s
   FAIL  electrical   13 of 14 items passed, 220 s
           fail pending/*: nothing fails under the pending row book_slice:electrical: remove the row
   OPEN  slack        35 of 36 items passed, 220 s
           fail setup/func/SS: -0.011527 ns (at least 0), level_path/g_bank[4].bank/regfile/rdata_out[2] to
           level_path/w_data[10]$_DFF_P_/D; 1 of 20406 endpoints miss, by 0.01153 ns in all
           note: paths that touch fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  routing      6 of 6 items passed, 453 s
   FAIL  clocks       10 of 11 items passed, 490 s
           fail pending/*: nothing fails under the pending row book_slice:clocks: remove the row
   figures: wire_length_um=7.5715e+05 period_ns=1.111 setup_slack_ns=-0.011527 hold_slack_ns=0.007793

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - r11 (base)
     - r18 (r11 with swaps)
     - r19 base
     - r19 ECO
   * - setup at SS
     - -78.1 ps, 2,210 endpoints
     - -42.5 ps, 284
     - -26.3 ps, 245
     - -11.5 ps, 1
   * - hold at FF
     - -15.5 ps
     - -15.5 ps
     - -33.5 ps, 16
     - +7.8 ps
   * - slew pins over
     - 12
     - 2
     - 14
     - 0
   * - clocks
     - 1 slew pin
     - 1 slew pin
     - port skew, 2 registers
     - pass

The one setup miss left runs from a level bank's read (239.8 ps from its
clock pin, on the bank's typical view) through the level update's adder
into ``w_data``. The bank is clocked at 412 ps, 71 ps of that behind its own
macro buffer, which drives both its clock pins (50 fF), and the capturing
register at 433 ps.

DRC, run alone afterwards (``--only drc``), passed in 321 s on 76 of the
die's 378 windows (the tool's draw), with 28,351 markers in the 15 rules
that the tool does not judge because stock blocks break them too.

Power and IR (``--only power,ir``) passed as well: 101.4 mW at TT on
``test=workload`` (82.0 mW of it the SRAMs' and level banks' stated
power), and static drop of 0.70% on VDD and 0.66% on VSS against 1%.

What was not run on this layout: the rest of a full ``signoff run`` (gate-level
simulation, the comparison with the RTL, crossings and the rest), the
slice's abstract, and a top built on it.
