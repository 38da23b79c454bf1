Synthesis by lane count
=======================

The requirements plan three correlation lanes and accept two to four after
trial synthesis, choosing the count that comes nearest 50,000 cells. We
synthesized the full block at each count with the project's synthesis
script at the SS corner and 1.0 ns (``make synth`` and ``make
synth-lanes``), registers kept, on the RTL of commit ``65a89cf`` with the
fit unit of ``1b112c4``.

==========  =======  ==========  =================  ================
NUM_LANES   cells    registers   cell area (um2)    SRAMs
==========  =======  ==========  =================  ================
2           39,816   n/a         15,174 with SRAMs  6
3           49,620   10,487      19,606 with SRAMs  8
4           57,890   n/a         23,902 with SRAMs  10
==========  =======  ==========  =================  ================

Each lane adds about 9,000 cells, of which about 7,100 are the lane itself
and 1,300 the fetch unit's extra stream. Three lanes come nearest 50,000
and keep the eight SRAMs of the requirements, so ``NUM_LANES`` stays 3.

By unit, at three lanes:

==================  ======  ==========
unit                cells   registers
==================  ======  ==========
each lane           7,100   1,125
fetch               5,762   2,286
fit                 18,936  3,734
capture             1,600   616
control             1,478   379
APB bridge          170     81
resets, mux, top    391     16
==================  ======  ==========

The fetch unit is about 1,140 cells a lane against the 700 of the plan,
which the review's finding on word buffers foresaw. The fit unit is 18%
over its estimate of 16,000 because of the timing rework recorded in
``synth_fit_timing.rst``.
