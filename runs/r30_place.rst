r30: placement of the present RTL
=================================

Run r30 placed the RTL of eb4a29f with the flow of that commit (``make place``, 8
threads). At ``NUM_BANKS`` = 8 its bank choice is that of bbab3b9, which r29 placed, so
the run measures the same logic after a new synthesis. Synthesis gave 149,311 counted
cells (165,512 in all). The run stopped in detailed placement.

Detailed placement
------------------

The stock detailed placement failed on one instance::

   Total Placement Failures:          1
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire60845
   [ERROR DPL-0036] Detailed placement failed.

``wire60845`` is a ``BUFx16f_ASAP7_75t_R`` at (199.3, 227.6) um on ``3_4_place_resized.odb``,
inside the notch, 24.6 um east of its west edge. The repair step of ``3_4`` inserted no
buffer (``Instance count before 189774, after 189774``), so the buffer comes from the
timing-driven pass of global placement, which left it inside the notch. Detailed
placement, which honours the notch's placement blockage, found no free site for it within
its stock search window of 500 sites by 100 rows. The flow has no step that moves such
cells out of the notch before detailed placement. No flow change was made in this run.

Timing after a detailed placement by hand
-----------------------------------------

``3_4_place_resized.odb`` was legalized by hand with ``detailed_placement
-max_displacement {60 60}`` and no padding, then ``optimize_mirroring``, and
``check_placement`` found no violation. The largest move was 105.6 um and the HPWL rose
by 2%. ``flow/report_placed.tcl`` on that database:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS, ideal clocks (ps)
   * - r29, after detailed placement
     - -252.4
     - -96.9
     - +12.4
   * - r30, after detailed placement by hand
     - -346.2
     - -128.0
     - +12.2

The worst path runs from a grant register (``bank_cell[35]``) through the cell decode,
the round move of the cell state and the 64-cell lookup into ``look_low``. It passes
through another long-wire buffer (``wire60880``) of global placement. The take, push,
waited and commit registers follow at -224 to -239 ps, then ``write_row_inverted``
(-179.4 ps), the completion tracker (-159.3 ps) and the classifier (-112.5 ps).

Not run: placement repair, the tree stage, routes and sign-off. The hand-legalized
database is not a flow result. The next placement needs a flow step that moves cells
out of the notch, or a larger displacement limit, before detailed placement. The
allocator's lookup path needs work before the placement budget of -44 ps can be met.
