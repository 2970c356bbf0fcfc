.. ==========================================================================
.. 010-rtl-freeze.rst : RTL freeze, frozen outline and flow gates
.. ==========================================================================

=========================================
Run 010: RTL freeze
=========================================

1. Last RTL changes
===================

The whole sign-off of run 009 passed on RTL that needed no change for timing,
and the reports called for none. Three changes came from other checks before
the freeze, each with its reason:

- The record word and its fields are built with constant slices (commit
  0beb328). The mutation flow's reading of a variable part-select wrote the
  wrong record slots, so its runs failed with no mutant on.
- The row and peak selects compare against each entry (commit 0260250). Reads
  indexed by the beat index or the chosen scale could reach past the end of
  their arrays, which the equivalence check had to take as unknown.
- An assertion holds each decision to three cycles after its statistics
  (commit cce7351). With the assertion that a decision follows its left
  neighbour's, it covers the specification's bound of four cycles at every
  window of every testbench run. A copy that expects four cycles failed at
  the first window. The netlist is the same apart from synthesis noise of 5
  cells.

The RTL is frozen at commit cce7351. Coverage runs in CI from here on, with
the four points of the neighbour and last-scale limits excluded, which cannot
bind at ``WINDOW`` = 3.

2. Frozen outline
=================

The outline no longer follows the area of the netlist. The floorplan stage
takes 4,004 sites and 634 rows, which give the outline of runs 008 and 009.
The following table gives it.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Die                         220.536 x 175.500 um, 38,704.1 um2
Core                        216.216 x 171.180 um, 37,011.9 um2
Core margin                 2.16 um on each side
Rows and sites              634 rows of 4,004 sites
Starting utilization        48.92%, cells and macros over the core
Aspect of the core          1.263
==========================  ==========================================

The starting utilization of 54% and the aspect of 1.6 are missed, for the
reason in run 007, and both stand in the pending list.

3. Gates of the placement stage
===============================

CI must fail on an unconstrained endpoint and on a constraint that matches
nothing, which the timer only warns about. The placement stage now logs the
reading of the constraints and a ``check_setup`` after the chains are
stitched, and stops on either warning. Before the stitch every scan input is
tied off and reads as untimed, so the check must come after it. Each case was
run once on a spoiled copy of the functional constraints:

::

    Error: place.tcl, 9 constraints of stage placed: [WARNING STA-0366] port
        'no_such_port' not found.; [WARNING STA-0471] set_false_path does
        nothing: one of its lists is empty.; [WARNING STA-0363] pin
        'no_such/pin' not found.; ...
    Error: place.tcl, 81 endpoints of stage placed: Warning: There are 64
        unconstrained endpoints.

An illegal macro is refused by the macro stage, and an unconnected supply by
the placed-design checks (run 005).

4. Stages on content
====================

The layout stages now run on content stamps, as synthesis did. A stage's
stamp hashes its scripts, settings and constraints and the stamp of the
stage before, and a stage reruns only when its stamp changes.
