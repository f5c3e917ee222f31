Integration
===========

The chip carries four instances of ``dci``, one for each group of 512 host
queues. Each is the same hard macro of 263.52 x 190.08 um, built from this
repository, with its signal pins on M4 and M5 at the die edge, its own routing
on M1 to M7 and a supply mesh on M8 and M9. The ports and their rules are
specified in the `interface <interface.rst>`__ chapter.

The block is not signed off yet. Figures marked r34 come from run r34 (RTL
1ed138c, flow b428749): two detailed-route passes, the ECO stage, the route of
the nets it changed and the threshold swaps after it, on a database whose
detailed route is not finished (``runs/r34_clock_split_driver.rst``).
Figures marked r15 come from run r15 (RTL 9ed5f92, flow 52f7808), the first
routed block.

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``build/dci/handoff``.

==================  ==========================================================
File                Content
==================  ==========================================================
``dci.gds``         Layout of the routed block with fill, streamed by KLayout
                    with the kit's layer map. The kit has no layout for its
                    memory macros, so their twelve cells are empty.
``dci.lef``         Abstract: outline, site, symmetry, signal pins, ``VDD``
                    and ``VSS`` on the M8 and M9 straps, obstructions.
``dci.pins``        Pin order: every signal pin with its edge, layer and
                    centre, counter-clockwise from the south-west corner.
``dci_ss.lib``      Timing model of the ``func`` mode at SS, 0.63 V, 100 C.
``dci_ff.lib``      Timing model of the ``func`` mode at FF.
``dci.v``           Final netlist, without fill and tap cells.
``dci_ss.spef``     Parasitics of the routed block. The kit has one set of
``dci_ff.spef``     extraction rules, so both files hold the same extraction.
``dci_func.sdc``    Constraints of the ``func`` and ``shift`` modes as the
``dci_shift.sdc``   block is signed off, written on the routed tree at SS.
==================  ==========================================================

Each Liberty file is written in a session with only its own corner loaded,
because with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses at the chip. The views are written from
the ``func`` constraints without any driving cell, because the timing model
counts an input's driver into the arcs of that input, and the chip times its
own driver. The model's area is the block's footprint (50,089.882 um2).

The timing models carry no derate. Written from run r15's database at FF with
and without the block's derates, they came out the same. The chip must
therefore apply on-chip variation to the ``dci`` cell itself, the block's own
being 5% on cells and nets and 10% on the memory macros.

The mode SDCs keep the block's drivers, loads and port budgets. In them each
budget is referred to the clock pin of the register nearest the mean clock
arrival (``-reference_pin``), which is the form that ``write_sdc`` gives. The
chip takes from them the clocks, the case analysis of each mode and the
exceptions, and replaces the port constraints with its own.

Placement
---------

Pins
~~~~

======================  =====  =====  ===================  ====
Interface               Edge   Layer  Span (run r34)       Pins
======================  =====  =====  ===================  ====
read tags               north  M5     x 7.31 to 68.08      32
read return             north  M5     x 74.56 to 256.91    298
fetch requests          west   M4     y 107.34 to 176.70   13
``clk``, ``rst_n``      west   M4     y 80.94 to 90.35     2
scan                    west   M4     y 11.29 to 66.01     34
descriptor output       south  M5     x 27.85 to 209.53    139
occupancy events        south  M5     x 216.54 to 248.22   15
APB                     east   M4     y 39.32 to 150.73    83
======================  =====  =====  ===================  ====

Every pin is 0.024 um wide and reaches 0.084 um into the block. The spans
above are those of run r34, from its ``dci.pins``, and equal runs r33's and r28's. In run
r15 each group was packed at two tracks apart (read return over x 151.55 to 180.06 um). From run
r18 on, each group is spread evenly over the share of its edge that
the floorplan gives it (north: read tags 2 to 26% and read return 28 to 98% of
the edge from the west; west: fetch 55 to 95%, ``clk`` and ``rst_n`` 40 to 50%,
scan 5 to 35% from the south; south: descriptor output 10 to 80% and
occupancy 82 to 95% from the west; east: APB 20 to 80% from the south), and
the pins of a group are ordered along it by where the cells on their nets lie
after a first global placement. The positions can move until the final run, so
``dci.pins`` of the final run is the reference.

Orientation
~~~~~~~~~~~

The chip's tracks are taken to be the kit's, counted from the chip's origin:
M4 at y = 0.012 + 0.048 n, M5 at x = 0.012 + 0.048 n and M7 at
x = 0.016 + 0.064 n um. Inside the block they lie the same way from its own
origin, and the block reserves the M7 tracks with n a multiple of three.

An instance may be placed in R0 or MX (``SYMMETRY X`` in the abstract).

* R0 with its origin at x a multiple of 1.728 um and y a multiple of 2.16 um.
  The pins then lie on the chip's tracks and the block's reserved tracks on
  the chip's tracks at x = 0.016 + 0.192 k um. The x step is the least common
  multiple of three M7 pitches (0.192 um) and the site width (0.054 um), and
  the y step that of the M4 pitch and the row height (0.27 um).
* MX with its origin at x a multiple of 1.728 um and y an odd multiple of
  1.08 um. Mirroring about the x axis keeps every x position, so the M5 pins,
  the M7 tracks and the M9 straps stay where R0 puts them. It moves the M4 pins
  by half a pitch, which the odd multiple of 1.08 um puts back, and it moves
  the M8 straps. It also swaps the north and south edges, so the DMA side faces
  south.
* MY and R180 are not allowed. The mirrored M5 pins stand on the chip's M5
  tracks only when the origin lies half an M5 pitch (0.024 um) off a multiple
  of 0.048 um, and the mirrored M7 tracks only when it lies on a multiple of
  0.064 um, and no origin does both.
* The rotations are not allowed, because they turn the M7 tracks across the
  chip's M7 direction.

All four instances at x origins that are multiples of 1.728 um keep the
chip's reserved tracks on one set over the whole chip.

Clocks
------

=============  ==========  ==========  ==========================================
Clock          ``func``    ``shift``   Domain
=============  ==========  ==========  ==========================================
``clk``        1.25 ns     10 ns       everything but the APB bridge
``apb_clk``    10 ns       10 ns       APB bridge, asynchronous to ``clk``
=============  ==========  ==========  ==========================================

The chip balances its tree to the block's clock pins with the insertion delay
that the Liberty views give as their minimum and maximum clock tree path. Both
are rising-edge figures from the pin to a register or macro clock pin, without
the block's derate. The latest arrival of ``clk`` is at the clock pins of the
descriptor macros. With the block's 5% derate (``reports/views_ss.txt`` and
``views_ff.txt``) ``clk`` spreads from 445.2 to 719.4 ps at SS and from 272.9
to 444.0 ps at FF in run r34 (r15: 400.1 to 630.2 ps and 260.9 to 423.0 ps).

============  ======  =================  =================  ========
Clock         Corner  Minimum (ps)       Maximum (ps)       Run
============  ======  =================  =================  ========
``clk``       SS      468.6              685.2              r34
``clk``       FF      287.2              422.8              r34
``apb_clk``   SS      68.2               81.0               r34
``apb_clk``   FF      43.8               54.1               r34
============  ======  =================  =================  ========

Ports and their registers
~~~~~~~~~~~~~~~~~~~~~~~~~

Every timed port meets a register at the boundary. The budget is the delay
outside the block, counted from the mean clock arrival at the port registers
as the `interface <interface.rst>`__ chapter defines it. The chip closes its
side against the Liberty arcs, which hold the block's side at each corner. The
netlist names the output flops after their ports.

=====================  ===========  ===========  ======================================================
Interface              Clock        Budget       Registers
=====================  ===========  ===========  ======================================================
fetch requests         ``clk``      500 ps       ``u_alloc.fetch_taken``, ``u_alloc.fetch_queue_in``,
                                                 ``u_alloc.fetch_count_in``, ``fetch_ready``
read tags              ``clk``      600 ps       ``tag_valid``, ``tag_pair``, ``tag_queue``,
                                                 ``tag_id0``, ``tag_id1``. ``tag_ready`` drives their
                                                 load enable.
read return            ``clk``      650 ps       ``u_retpath.beat_valid``, ``u_retpath.beat_tag``,
                                                 ``u_retpath.beat_queue``, ``u_retpath.beat_data``,
                                                 ``ret_credit``, ``ret_enable``
descriptor output      ``clk``      450 ps       ``desc_valid``, ``desc_queue``, ``desc_data``.
                                                 ``desc_ready`` drives their load enable,
                                                 for the data through the clock gate
                                                 ``u_walker.u_output_gate``.
occupancy events       ``clk``      500 ps       ``u_sched.occ_taken``, ``u_sched.occ_queue_in``,
                                                 ``u_sched.level_data``, ``occ_ready``
APB                    ``apb_clk``  4 ns         ``u_apb.psel_q``, ``u_apb.penable_q``,
                                                 ``u_apb.pwrite_q``, ``u_apb.paddr_q``,
                                                 ``u_apb.pwdata_q``, ``apb_prdata``,
                                                 ``apb_pready``, ``apb_pslverr``
scan                   ``clk``,     40% of the   first and last flop of each chain
                       ``apb_clk``  period
=====================  ===========  ===========  ======================================================

``apb_pwdata[31:16]`` drive nothing, because no register has more than 16
writable bits. ``rst_n`` and ``apb_rst_n`` have no budget. Each reaches only the
first flop of its synchronizer (``u_core_reset.stage[0]``,
``u_apb_reset.reset_early``), within 1.25 ns of the pin.

Resets
------

``rst_n`` and ``apb_rst_n`` are asynchronous and active low. They may be
asserted and released in any order and at any time, and each is synchronized
inside in its own domain. ``rst_n`` must stay low for at least three ``clk``
edges at power-up. The edges at which each port changes are given under
Resets in the `interface <interface.rst>`__ chapter.

A core reset alone clears every queue, slot, credit, register and counter,
and discards every tag not yet transferred, every descriptor in the output
skid and every pool entry. ``fetch_ready``, ``occ_ready``, ``tag_valid``,
``desc_valid``, ``ret_credit`` and ``ret_enable`` are low in every cycle in
which the logic behind them is in reset, the first one included, so no port
takes a transfer then. The DMA read engine must drop its credits and discard
its tags while ``ret_enable`` is low. The APB bridge keeps running, and an
access that meets the core reset ends with ``apb_pslverr`` high and no effect,
or normally, as the interface chapter lists.

After a core reset ``ret_enable`` rises in the first cycle in which the logic
is out of reset. The other five outputs rise one cycle later at the earliest,
and a transfer in the first cycle in which a ready is high is taken. The
engine starts with no credit and receives the initial credits as pulses on
``ret_credit`` in the following ``2 * WRQ_DEPTH + 3`` cycles.

An APB reset alone resets the bridge and nothing else. ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` are 0 while it lasts, and an access in
progress is abandoned without ``apb_pready``. It may or may not take effect,
and never takes effect twice. The core registers, the counters and the
traffic on the other ports are not affected. The first access after the APB
reset waits until the core has dropped its acknowledge of the abandoned one,
and is then performed normally.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on the straps of the block's mesh. The
straps are 1.6 um wide and repeat every 10.8 um.

=====  ==========  =================================  =========================
Layer  Direction   ``VDD`` centres (um)               ``VSS`` centres (um)
=====  ==========  =================================  =========================
M9     vertical    x = 9.18 + 10.8 k, k = 0 to 23     x = 3.78 + 10.8 k,
                                                      k = 0 to 23
M8     horizontal  y = 7.377 + 10.8 k, k = 0 to 16    y = 12.393 + 10.8 k,
                                                      k = 0 to 16
=====  ==========  =================================  =========================

The M9 straps run from y = 1.08 to 189.0 um. The M8 straps run from
x = 8.38 to 258.38 um (``VDD``) and from 2.98 to 252.98 um (``VSS``), and meet
the M9 straps of their net at every crossing. The chip joins them with its own
M9 laid on the block's M9 straps. Between the straps the block draws nothing on
M8 and M9.

In run r34 the static drop inside the block was 2.55% on ``VDD`` and on
``VSS`` (17.9 mV, at the link register file ``u_list.u_link0``), with the
supply applied at the block's 24 M9 pin shapes of each net and 99.1 mW for the
block, the memory macros at their stated 3.0 mW for a 256x64 SRAM and 2.0 mW
for a 128x64 register file. The figure is an estimate, since the macros have no
power model. Run r15, on the grid before run r18 with M5 straps at a quarter
of the present pitch, read 1.05% and 1.04%. The chip's limit is 3% per rail,
and the drop in the chip's grid up to the block's pins adds to the block's own.
At the block's present figure the chip's grid may therefore drop at most 0.45%
on ``VDD`` and 0.44% on ``VSS`` up to the pins of each instance.

M7 reservation
--------------

M7 runs vertically with a pitch of 0.064 um. Its tracks lie at
x = 0.016 + 0.064 n um from the block's origin, and every third one, from the
first, belongs to the chip: x = 0.016 + 0.192 k um, 1,373 tracks from 0.016 to
263.440 um. The block draws nothing on them, and the via stacks from M6 to M8
stand on the tracks between them.

The abstract obstructs M7 over the whole block except a slot of 0.096 um
around each reserved track. That is the track's wire of 0.032 um with the
layer's spacing of 0.032 um on each side, so the chip can route a
minimum-width wire on every reserved track and on no other. The technology
LEF counts an obstruction's width in its spacing (``USEMINSPACING OBS OFF``),
so the M7 strips carry ``DESIGNRULEWIDTH 0.032``, the width of the block's
wires beside the slots. The V7 cuts of the supply stacks are listed as
obstructions.

M1 to M6 are obstructed over the whole block, except a notch at the pins of
each group on M4 and M5. The notch keeps 0.072 um, the spacing of a wide shape,
to every pin and reaches that far beyond the pin's inner end. The block routes
some nets through the margin between the die edge and the core, and a shape of
another net that lies in a notch stays an obstruction (nine in run r15).

OpenROAD's global router widens every obstruction of a macro by the largest
spacing of its layer, 0.072 um on M7, which closes the slots. A chip routed
with it must put its buses on the reserved tracks by other means, for example
as routed wires laid down before its global route.

``make check-m7`` checks that no M7 shape of the routed block comes within
0.048 um of a reserved track's centre line, and ``make check-m7-abstract``
that the abstract leaves the same room and still covers every M7 shape of the
routed block. Both passed on run r34's database and its abstract. Both judge
by the layer's minimum spacing, and neither checks the end-of-line rules of M7
where a wire of the block ends beside a reserved track.

Scan
----

Full scan uses 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain 15
holds the flops of the APB domain and shifts on ``apb_clk``, the others shift
on ``clk``. The ASAP7 scan flop has only an inverted output, so a chain of odd
parity gives out the complement of the bits shifted in. The chains are
stitched by location and ordered again by clock leaf after the tree, so their lengths can
change from run to run. The ECO stage adds delay cells on some chain links but changes no
chain's order.

=======================  ===========  ==============  ======
Chains                   Clock        Length (r34)    Parity
=======================  ===========  ==============  ======
0 to 12                  ``clk``      1,498 flops     even
13, 14                   ``clk``      1,497 flops     odd
15                       ``apb_clk``  104 flops       even
=======================  ===========  ==============  ======

The tester shifts with ``scan_en`` and ``scan_mode`` high and both clocks at
10 ns. ``scan_mode`` opens every clock gate. Both must be low in functional
mode, tied low or driven low by the chip's test controller. The scan ports are
timed with 40% of the period outside the block, 4 ns while shifting. Run r34's
final netlist shifted 22,572 flops through all 16 chains in 1,562 cycles in
simulation (``make scan-sim-final``).

Estimates
---------

The SRAM and register file macros have typical views only, taken at every
corner with 10% derate. Every arc of the Liberty views and every slack on a
path that passes through a macro is therefore an estimate, as are the
insertion delays to the macro clock pins, and the static drop rests on the
macros' stated power. The port arcs themselves start and end at port
registers and pass through no macro.
