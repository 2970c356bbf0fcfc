.. ==========================================================================
.. 027-eco-drill.rst : metal-only change of the 1.0 GHz block on its spares
.. ==========================================================================

=====================================================
Run 027: Metal-only drill on the 1.0 GHz block
=====================================================

1. Cause
========

The spare cells of run 026 are worth only as much as the path that uses
them. This run proves that path on a real change of function, from a
changed RTL to a signed-off patched layout of the routed 1.0 GHz block. It
qualifies the flow and is never a release.

2. Change
=========

In the released design a whole sub-frame sets the record-valid flag, and
the records stay usable after that for good, however many truncated
sub-frames follow. The drill allows their use for at most eight sub-frames
after a whole one. A new 3-bit age counter in ``u_input`` counts the
sub-frames that ended unfinished since the last whole one, saturates at 7
and resets to 7, so that no record is used before the first whole
sub-frame. The two working record-valid flags take ``!records_stale`` in
place of ``records_valid``. The change stands in drill/change.diff and is
applied to copies of the RTL and the model in build/drill.

The new case ``drill`` comes from the changed model. The eleven released
cases keep their expected files under the change, because none of them
reaches an age of more than 5. ``make drill-bench`` passed all 13 runs: the
changed RTL on the twelve cases, and the released RTL on ``drill``, which
fails on a result word::

    PASS  released  drill   0.4 s  fails as expected: result 9782 (row 0, column 0, beat 40948):
          res_data 0d620005608000b6 res_sof 1, expected 81620005608000b6 res_sof 1; ...

The change sets the reset value of the new counter only. Every existing
register whose reset value a case could observe is checked by the
testbench against the released values, so no existing reset value was
changed.

3. Patch
========

``scripts/eco_patch`` found the two working flags changed and the three age
registers new, and mapped 20 gates and 3 flops onto 23 spares of clusters
24, 28, 30 and 33, from 0.6 to 28.6 um from their anchors (mean 12.4 um)::

    eco_patch: 2 changed points, 3 new registers, 20 gates, 31 s

The following table gives the spares by kind.

=========  ======  ======
Kind       Used    Free
=========  ======  ======
ao22       5       112
aoi21      2       115
dff        3       75
inv        5       151
nand2      2       154
nor2       2       154
oai21      4       113
=========  ======  ======

The first patch took 20 gates too, but it failed the drill's case at gate
level from result 8192 on, with every record marked stale. Its cone had
reused a net of the routed netlist whose random signature matched the
counter's clear term, ``follow && last_beat``. That term needs 15 register
bits at their terminal values and never came true in the 16,384 vectors, so
the reused net was the reset alone. The script now reuses a net only where
it is a copy of a register, memory or port, or where it is proved equal over
every input combination of both cones. The clear term was then proved on 19
inputs. Reusing sources alone gave 47 gates, which is why the proof was
added.

The patch stage read the routed database, moved 79 pins onto 23 new nets,
destroyed the wires of the 45 nets that they touched and routed them again,
with no router violation. It took 9.4 s in all, 4 s of which for the edit
and the routes. Run at gate level from X with the kit's cell models, the
drill's case fails on the released netlist at result 9782, as on the
released RTL, and passes on the patched one.

4. Sign-off
===========

signoff/hau_drill.toml includes the 1.0 GHz limits. Its ``[frozen]`` section
starts from release 1.3's routed DEF and keeps ``base_layers``, ``pins``,
``pin_order`` and ``outline``, and its equivalence compares the patched
layout with the changed RTL resynthesized. The whole run ends in SIGNOFF
PASS, recorded with ``--record``::

    PASS  frozen       4 of 4 items passed, 229 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=45
    SIGNOFF PASS hau_drill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The following table sets its verdicts and figures beside those of the
released layout (run 026).

==========================  ===============================  ===============================
Check                       Drill                            Release, run 026
==========================  ===============================  ===============================
frozen                      pass, 0 cells added or moved,    not applicable
                            45 nets rerouted
equiv                       pass, 13,095 registers proved    pass, 13,092 registers
rtl                         pass, 1,597 of 40,393 points     pass, 1,601 of 40,384 points
                            on random cycles                 on random cycles
slack, setup func SS        +24.2 ps                         +61.2 ps
slack, hold func FF         +13.8 ps                         +13.9 ps
routing                     pass, 0 violations               pass, 0 violations
drc                         pass                             pass
lvs                         pass                             pass
Power at TT                 75.94 mW                         75.94 mW
==========================  ===============================  ===============================

The worst setup path of the drill is the patch's own: ``hist_sof`` to the
spare flop ``spare_28_dff_0``, through the spares 20 to 30 um apart. The
release's worst path, inside path 0's filter, is unchanged. The picture
runs/img/027-drill-routed.png shows the patched layout.

5. Not run
==========

The drill was run on the 1.0 GHz block only. The patch stage takes the
grade's routed database as well, but no patch of the grade was signed off.
