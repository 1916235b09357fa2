Vauxite-OB integration notes
============================

Vauxite-OB is delivered to the chip as one hard block, ``vauxite_ob``,
449.118 x 364.23 um in ASAP7. It takes the normalized feed from the feed decoder
below it, and sends level and queue-position updates to the trigger block
above it. Notifies of our own orders come from the order gateway across the
die and enter at the top edge. Inside, the hardened partition ``book_slice``
is placed four times around the spine. The behaviour is in
:doc:`specification` and the ports and registers in :doc:`interface`.

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - contents
   * - top GDS
     - the assembled layout of ``vauxite_ob``, with the four slices merged in
   * - slice abstract
     - ``book_slice`` as LEF and as Liberty at SS and FF
   * - budget file
     - the slice port budgets, the worst of the four placements
   * - pin order
     - every top-level pin with its edge, layer and position
   * - flat timing reports
     - setup and hold of both levels together, in ``func`` and ``shift``,
       at SS and FF, with extracted parasitics
   * - netlists
     - ``vauxite_ob`` and ``book_slice`` after routing, with the scan chains
   * - SPEF
     - both levels, for each corner
   * - SDC
     - one file per mode and level: ``func`` and ``shift``

The run table in ``runs/`` says which build produced the views and whether it
signed off.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - edge
     - ports
     - layers
   * - bottom
     - ``ev_valid``, ``ev_data``, ``ev_ready``, ``clk``, ``rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M5, within the spine's 40 um
   * - top
     - ``own_valid``, ``own_data``, ``lvl_valid``, ``lvl_data``,
       ``qpos_valid``, ``qpos_data``
     - M5, within the spine's 40 um
   * - left
     - ``pclk``, ``presetn`` and the ``apb_*`` ports
     - M4, in the 12 um channel between the left slices

The right edge has no pins. The top level routes up to M7, and M8 and M9
carry power only.

Clocks and resets
-----------------

``clk`` runs at 1.111 ns and ``pclk`` at 10 ns, asynchronous to each other.
The specification allows at most 595 ps of insertion delay from the ``clk``
pin to the block's registers. The latest layout of the whole block (run r24,
the top's ECO layout on r23's ECO slice, both extracted) gives these arrivals, as mean arrivals at the registers and SRAM
clock pins:

.. list-table::
   :header-rows: 1

   * - corner
     - spine registers
     - slice registers
     - mean over every sink
     - latest arrival
   * - SS
     - 524.3 to 647.2 ps
     - 466.7 to 598.0 ps
     - 542.4 ps
     - 688.1 ps
   * - TT
     - 391.5 to 492.8 ps
     - 344.5 to 452.5 ps
     - 405.6 ps
     - 523.5 ps
   * - FF
     - 316.1 to 405.2 ps
     - 277.1 to 371.0 ps
     - 328.5 ps
     - 430.2 ps

The latest sinks are the APB bridge's answer registers, so the limit is
missed at SS. The port budgets below count from the mean clock arrival at
the block's registers, so the chip's tree should deliver ``clk`` to this pin
earlier than to the neighbours' registers by that delay.

Both resets are active low and asynchronous at the pins. Hold each low for at
least four cycles of its clock with the clock running. After reset:

#. Read ``STATUS`` until ``init_done`` is 1. Accesses while the core is
   still in reset complete with ``apb_pslverr`` high.
#. Write ``BASE[i]`` of every instrument in use. Every instrument is
   disabled after reset, which is when its base can be written.
#. Write ``INSTR_ENABLE``.
#. Start the feed. ``CONTROL.feed_enable`` is 1 after reset, so
   ``ev_ready`` rises as soon as ``init_done`` is set, and events of an
   instrument that is not yet enabled are discarded.

Notifies may be sent once the core is out of reset. To move an instrument's
price window, disable it, write its base, enable it, have the feed replay its
book and then clear its bit in ``STALE``. Either reset can be applied alone:
``presetn`` leaves the core running, and ``rst_n`` leaves the APB bridge
answering with errors until the core is out of reset.

Port timing
-----------

These are the specification's budgets. Minimum input delays are 0, and each
port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - mode
     - input delay
     - output delay
   * - ``ev_valid``, ``ev_data``
     - func
     - 450 ps
     -
   * - ``ev_ready``
     - func
     -
     - 450 ps
   * - ``own_valid``, ``own_data``
     - func
     - 610 ps
     -
   * - ``lvl_*``, ``qpos_*``
     - func
     -
     - 500 ps
   * - ``apb_*``, on ``pclk``
     - func, shift
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - shift
     - 4 ns
     - 4 ns

Power
-----

The block connects to the chip's bump array on M9. Each rail (``VDD``,
``VSS``) has its bumps at a 50 um pitch, the two rails offset by half a
pitch, and each 16 um pad lands on the block's M9 straps. The block's 3%
static drop budget runs from these pads to every cell, so the chip's own
drop up to the bumps is outside it.

Scan
----

The block has nine scan chains, ``scan_in[8:0]`` to ``scan_out[8:0]``.
Chains 0 to 7 are on ``clk`` and each runs through a spine segment and the
matching chain of all four slices. Chain 8 holds the ``pclk`` flops. Shift
runs at 100 MHz on both clocks with ``scan_en`` and ``test_mode`` high. In
functional mode both are held low. Chain lengths are in the routed netlist.

Rebuilding
----------

The block builds from a clean checkout with the installed OpenROAD flow
scripts, Yosys and the ``signoff`` command. The Makefile's main targets are:

* ``synth``: synthesis of both levels
* ``place``: the flow through global placement, as CI runs it
* ``signoff``: every level to GDS, the hand-off views and the sign-off run,
  which takes hours
