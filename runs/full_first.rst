First full pass to sign-off
===========================

The netlist of the reworked fit unit (49,620 cells) went from synthesis to
GDS in one flow run (clock tree, post-tree repair at SS and FF in both
modes, global and detailed routing, an ECO stage for the last hold
violations, fill, extraction and the GDS merge), and the whole sign-off
ran on the result, with every group, both modes and the SS, TT and FF
corners. The flow took about 13 minutes on eight threads, the sign-off
about 35 minutes.

Results
-------

================================  ============================
figure                            value
================================  ============================
setup slack, func SS              +52.3 ps
hold slack, func FF               +7.9 ps
setup slack, shift SS             +988.5 ps
clock skew / latency, core_clk    33 ps / 248 ps at SS
port register skew                13 ps (limit 30)
router violations                 0
utilization                       56.0%
cell area                         9,081 um2 (59,611 cells placed)
power, workload at TT             55.8 mW
coverage (lines / branches)       100% / 97.8%
mutants (all / control)           28 of 30 / 19 of 20
================================  ============================

Every check passed except three::

    FAIL  ir      drop/VDD 16.237 % (at most 3), 114 mV at u_capture.g_sram[0].u_sram.u_macro
                  drop/VSS 16.394 % (at most 3), 115 mV at g_lane[2].u_lane.g_bank[1].u_bank.u_macro
    FAIL  drc     rule/V6.S.1-2-3: 1192 of 'Min. spacing between V6 : 45nm' at (137.16, 23.76) ...
    ERROR record  runs/signoff.csv has no row for primula_cde

Diagnosis
---------

- The worst drop sat on the SRAMs. Their supply pins are M4 stripes
  0.096 um wide, and the grid reached them only through the few via
  stacks where an M9 strap crossed a stripe, 21.6 um apart. The SRAM's
  current then ran along the stripes, about 5 ohm a micron.
- The V6 markers lie in the rail and SRAM via stacks, whose V6 arrays the
  grid generator cut at its default pitch. The 32 nm cuts then stand
  closer than the deck's 45 nm.
- The record check needs a committed ``runs/signoff.csv``.

Fix
---

- Vertical M5 straps, 0.12 um wide at a 4.32 um pitch, cross every M4
  supply stripe of each SRAM, and climb to M8 straps at a 6.4 um pitch,
  which join M9.
- Every stack gets a cut pitch of 0.114 um, which leaves 82 nm between
  cuts.
- A run with ``--record`` writes ``runs/signoff.csv``.

The results of the next run are in ``full_second.rst``.
