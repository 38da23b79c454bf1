Third full pass, M6 pads of the SRAM grid
=========================================

The second pass failed only the DRC rule M6.W.2 (maximum vertical width of
M6, 640 nm), with 73 markers in the sampled windows, all at y = 47.46 um.
That line is the centre of the lowest M8 strap over the lower SRAMs, not
the gap between the two SRAMs of a stack, as the second record had it.

The power grid alone, streamed to GDS and judged by the DRC group of the
sign-off command, showed the real cause. Every M5-to-M8 stack of the SRAM
grid has its cuts in 14 rows across the 1.6 um M8 strap, and it lands an M6
pad 0.054 um wide and 1.536 um tall::

    FAIL  drc  rule/M6.W.2: 153 of 'Max. vertical width of M6 : 640nm'
               at (176.85, 66.66), (181.17, 66.66), (179.01, 69.86) and 150 more

The 73 markers of the second pass were just those of its window draw. We
capped that connection at five cut rows (``sram_stack_rows``), which
makes each pad 0.51 um tall. The grid alone then gave no M6.W.2 marker
under the default window draw and under ``--seed 7``. The flow then ran
from synthesis on commit ``de26345`` with 8 threads, and ``make signoff``
ran the whole sign-off.

================================  =============  =============
figure                            second pass    third pass
================================  =============  =============
DRC markers judged                73 (M6.W.2)    0
static drop, VDD / VSS            2.37% / 2.24%  2.69% / 2.10%
setup slack, func SS              +47.5 ps       +53.4 ps
hold slack, func FF               +8.7 ps        +6.8 ps
setup slack, shift SS             +988 ps        +1,635 ps
port register skew, SS            20 ps          18 ps
global route overflow, final      not recorded   85 tracks
detailed route violations         0              0
hold buffers inserted             about 6,560    5,918
cell area (um2)                   9,182          9,133
utilization                       56.2%          56.1%
power at TT                       56.1 mW        56.0 mW
================================  =============  =============

The sign-off run ended with one failure, which was the pending row itself::

    FAIL  drc  3 of 4 items passed
          fail pending/rule/M6.W.2: nothing fails under the pending row
               primula_cde:drc:rule/M6.W.2: remove the row
          note: the deck ran on 87 of the die's 435 windows; --seed draws others

The row was removed, two mutant survivors got new bench tests, and the
whole sign-off ran again on the same layout, on commit ``21a4914``, with
``--record``. Its figures in the table above are unchanged, and it ended::

    PASS  drc          3 of 3 items passed, 738 s
    PASS  mutants      2 of 2 items passed, 784 s
          note: survivor 100 (control): rtl/cde_fetch_stream.sv:45 ...
    SIGNOFF PASS primula_cde: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

The VDD drop rose by 0.3 points, and it now peaks at a
clock leaf buffer in the west channel (18.8 mV at ``clkbuf_leaf_1_core_clk``),
not at the SRAMs. The project's own checks all passed on this layout: the
scan shift through the 16 chains of 654 or 655 flops, unknown outputs
after reset on the RTL and on ``final.v``, the SLVT share (5.9% of 60,045
cells) and the clock report (core_clk skew 71.6 ps at SS over 10,406
sinks). The clock net without wires that failed the clock report in the
second pass did not come back, and its cause was not found.

The DRC group judges 87 of 435 windows in each run. Four more draws on
the same GDS (``signoff run --only drc --seed N`` for N = 2 to 5) also
passed, with no judged marker. The draws may overlap, and the windows
that none of the five drew were not judged.
