Run 09: hierarchical synthesis and strip projection (trial)
===========================================================

Run 09 is a trial outside the committed flow, to learn whether keeping each
unit in its strip relieves the congestion of run 08. It uses the frozen RTL
(commit ``c8eba8f``) with three changes made in copies of the scripts:

- synthesis keeps the hierarchy (``read_slang --best-effort-hierarchy``,
  ABC per module, cells renamed before the final flatten), so that every
  cell carries its unit's name;
- strip shares of 0.45, 1.35, 1.2 and 1.0 for A to D, from the cell area
  of each strip's units (strip widths 73.4, 220.2, 195.7, 163.1 and 130 um);
- after global placement every cell is moved into its unit's strip, keeping
  its row and its order in x, and global placement runs again from there
  (``-skip_initial_place``).

Repair, the clock tree and the global router then ran as committed (the
router alone, as in run 08's trials, with adjustments of 0.10 and 0.0).

=========================================== ===================== =====================
figure                                      run 07 and 08         run 09
=========================================== ===================== =====================
logic after synthesis                       465,938 um2           520,269 um2
die                                         2,477.6 x 1,553.1 um  2,538.7 x 1,591.2 um
starting utilization                        46.10%                45.91%
nets crossing the V, W, R/W1 and M columns  571, 868, 675, 847    594, 236, 548, 567
cells after detailed placement              62,812                68,151
setup WNS after placement, clk_core         -0.029 ns             -0.091 ns
setup WNS after the tree, clk_core          -0.994 ns             -1.386 ns
hold after the tree, ff, clk_core           -0.043 ns             +0.007 ns
cell area after the tree                    681,544 um2           738,814 um2
global routing overflow                     91,626                53,905
met1 and met2 usage                         84.9% and 90.0%       73.4% and 79.1%
=========================================== ===================== =====================

Keeping units in their strips cut the crossings by a third and the overflow
by 41%, but the overflow is still far from zero, and part of the gain comes
from the 2.5% larger die that the extra logic needs. Detailed routing was
not started. The hierarchy costs 12% of logic area (520,269 against 465,938 um2), which would move the
outline that is to be fixed at RTL freeze, so none of these changes is in
the flow yet.
