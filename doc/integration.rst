===============================
Barinas-MRE integration notes
===============================

Barinas-MRE is delivered as one hard block, ``barinas_mre``, placed between
the ingress lookup to the north and the egress queue manager to the south.
Its behaviour at the ports is given in the Barinas-MRE interface document,
and its floorplan, clocking, timing budgets and power grid in the
Barinas-MRE specification. These notes list what the chip's top level must
provide and what it receives.

1. Views
========

The views in the following table are handed over. They are built by the
Makefile target ``handoff`` into ``build/handoff/`` from the final results
of the layout flow, and none of them is kept in the repository.

=================  ==============================  ====================================
View               File                            Content
=================  ==============================  ====================================
GDS                ``barinas_mre.gds``             final layout with the standard cells
                                                   merged and the SRAMs as empty cells
LEF                ``barinas_mre.lef``             outline of the die, pins and
                                                   obstructions
Liberty            ``barinas_mre_ss.lib``,         timing model of the routed block,
                   ``barinas_mre_tt.lib``,         one for each corner
                   ``barinas_mre_ff.lib``
netlist            ``barinas_mre.v``               final netlist with the scan chains
                                                   stitched
SPEF               ``barinas_mre.spef``            parasitics of the final layout, one
                                                   extraction for every corner
SDC                ``func.sdc``, ``shift.sdc``     constraints of each mode
=================  ==============================  ====================================

The Liberty views model the functional mode. Each is written from
``constraints/views.sdc`` in a session with only its own corner loaded, so
that the fast view carries the fast clock-to-output. That file holds the
clock of ``func.sdc`` with its uncertainty and derates, and ``scan_en`` at 0,
and it sets no driving cell on the inputs. ``scan_en`` therefore has no arc
in the views, and ``rst_n`` has a setup check but no hold check. The SRAMs
have a typical view only, which serves at every corner.

The setup and hold checks of the views include the on-chip variation
derates of ``func.sdc``, but the clock-to-output arcs and the clock
insertion delays do not. The top level must derate the block's arcs as it
derates its own cells. ``func.sdc`` and ``shift.sdc`` source
``/opt/signoff/sdc.tcl`` for their port budgets, so that file must be
present where they are read.

The target ends with a check of the views against the final DEF. The LEF
must have the die's size, and the LEF, the netlist and each Liberty view
must have exactly the DEF's signal ports with their directions. Each
Liberty view must have an arc from ``clk`` to every output, and setup and
hold checks on the other inputs. Every output must also leave earlier at FF
than at TT, and earlier at TT than at SS. The target ``handoff-bad`` shows
the check rejecting damaged copies of the views. The power grid scripts
stand in ``flow/``, and the IR report of the peak workload is recorded in
``runs/``.

2. Pins
=======

Pins stand on the north and south edges only, on M5. The sides are
given in the following table. The LEF gives each pin's exact place.

.. list-table::
   :header-rows: 1
   :widths: 45 12 43

   * - Ports
     - Edge
     - Place
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data``, ``hdr_desc``
     - north
     - over the center
   * - ``clk``
     - north
     - middle of the edge
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - north
     -
   * - ``cp_valid``, ``cp_ready``, ``cp_data``, ``cp_desc`` of lane ``l``
     - south
     - under lane ``l``, the lanes being 0, center, 1 and 2 from west to east
   * - ``cr_count``, ``cr_active``, ``scan_out``
     - south
     -

M8 and M9 over the block carry its power mesh only. The top level must route
no signal on them across the outline.

3. Port timing
==============

The port budgets of the specification count from the mean clock arrival at
the block's port registers, and the top level must meet them there. Every
output leaves a register. ``cp_ready`` is the only input that reaches logic
before a register, because it loads its lane's output register in the same
cycle, so the queue manager must drive it within the credits' budget.

4. Clock
========

``clk`` carries the core clock in functional mode and the 100 MHz shift
clock in scan shift. The chip's clock controller chooses between them, and
the block has no clock mux. The two clocks must never run together, and the
controller must stop ``clk`` while it changes from one to the other.

The block's tree starts at the ``clk`` pin. Its insertion delay at each
corner is given by the Liberty views and recorded in ``runs/``, and the top
level balances its own clock to that delay. Port registers inside the block
are clocked within 30 ps of their mean arrival.

5. Reset
========

``rst_n`` is active low and may be asserted and released asynchronously to
``clk``. It is synchronized inside the block, and ``clk`` must run while it
is low for the time given in the interface document (section 9). The block
may be reset alone in mid-traffic. While it is in reset, ``hdr_ready``,
every ``cp_valid`` and ``cr_active`` are low, and in the first cycle after
reset the block may accept a header and count credits.

6. Queue manager
================

The egress queue manager must keep to interface 7.1. In particular:

* It keeps the credits that it holds for a queue outside the block within
  the limit given there.
* It returns no credit while ``cr_active`` is low, and drops every copy whose
  last beat it has not received.
* When ``cr_active`` rises, it returns only each queue's free places, and
  after that one credit for each beat that drains.

``cp_ready`` may change in any cycle, and each lane may be stalled on its
own.

7. Scan
=======

The block has 32 scan chains, from ``scan_in[c]`` on the north edge to
``scan_out[c]`` on the south edge, balanced within one flop. The chains
invert the shifted data. ``scan_en`` is high in shift, with the shift clock
on ``clk``, and must be held low in functional mode. It also opens every
clock gate, so every flop shifts. The block buffers ``scan_en`` internally.
The chain lengths are recorded in ``runs/``.

8. Power
========

The block is fed only from the VDD and VSS bumps over its outline. Its grid
assumes the checkerboard array of the specification (section 14.2), which
puts two rows of bumps over the outline. The top-level owner must confirm the
array's offset against the block's outline. Another offset can leave only one
row over it.

The static drop limit of the specification, 2.4% per rail at the peak
workload's power, covers the block's grid from the bumps to the cells. Any
drop in the package and the bumps themselves adds to it and belongs to the
chip's own budget.

The IR run reports both cases in the following table, at the peak
workload's power of 127 mW (sign-off run of layout R9, TT corner, recorded
in ``runs/``).

==============================  ==================  ==============  =======
Case                            Bumps on each rail  Worst drop      Limit
==============================  ==================  ==============  =======
two rows (planned)              12                  2.32%, 16.3 mV  2.4%
one row at y = 25 um            6                   4.87%, 34.1 mV  2.4%
==============================  ==================  ==============  =======

The one-row case exceeds the limit on both rails (VDD 4.87%, VSS 3.60%),
with the worst drop at the tunnel banks near the ends of the strip. The
planned offset, with two rows of bumps over the outline, is therefore a
condition of integration and must be kept at the top level.
