Release 5.1: the base at its unwrap width, the capture SRAM reads and the squared trace
=======================================================================================

Release 5.1 closes three weaknesses of the 5.0 verification and one stale
figure of the README, without touching the design: no RTL, constraint or
flow script changed, and the netlists and layouts are 5.0's. The new
checks live in the project's own files beside the locked bench, its cases
and the base's SRAM model, which stay byte for byte. The figures commit is
``e8354e5``; the derivative's ``--record`` run used a working tree of the
same design inputs, and the release run is a clean clone of it. The
release commit is ``833ccea``.

The base at its unwrap width
----------------------------

The base holds ``u_k`` at 24 bits, one above the 23 that ``-2^22`` needs
at ``W = 128`` (``doc/specification.rst``, section Reachable values), and
no base case drove it near that width. ``python3 model/generate_cases.py
--base-unwrap`` now writes ``tests/cases/unwrap``: the base's five tables,
the base's unwrap table, the squared-trace table and the ``unwrap`` case
at the base's sizes. Its sessions are the derivative's over a 128-bin
window: the determinant's phase steps by nearly half a turn a bin, rising
in session 0 and falling in session 1, with one random word a frame. The
base's own cases regenerate byte for byte (all eleven files compared).

The derivative's bench, built without ``CDE_4K``, drives the base's top at
``FRAME_BINS`` = 1,024 and ``WINDOW_MAX`` = 128 with that case, and
``make check-unwrap`` runs it on the RTL and on the layout's netlist. It
is a project check of both base layouts in ``make signoff`` (routed
netlists) and a part of ``make ci`` (placed netlist). The generator's
summary of the case::

    unwrap  0 rising by nearly half a turn a bin: s=0 W=128 N=4 sh=0 offsets=[128, 150, 175],
              kept [0, 2, 4, 6], ..., p_0 32686, deltas 32764 to 32766, u_127 4193932,
              SUM_PHASE 270504080, SUM_SLOPE 22902877928
    unwrap  1 falling by half a turn a bin: s=512 W=128 N=4 sh=0 offsets=[130, 250, 370],
              kept [0, 2, 4, 6], ..., p_0 -32768, deltas -32768 to -32768, u_127 -4194304,
              SUM_PHASE -270532608, SUM_SLOPE -22905094144
    unwrap  2 squared trace at its bound: s=0 W=128 N=9 sh=0 offsets=[128, 136, 160],
              kept [0, 2, ..., 16], ..., saturated 111, SUM_TRACE 17592186044416 = 2^44 in every lane

Falling, ``u_127``, ``SUM_PHASE`` and ``SUM_SLOPE`` are at their bounds
exactly; rising, ``u_127`` is 116 below the even bound and the sums within
0.008% of theirs. The generator asserts these bounds before it writes the
case.

On the RTL and on the standard layout's routed netlist (``build/flow/final.v``)::

    session 0 of unwrap: 4 windows read, 264 capture SRAM reads, 66 words a window
    session 1 of unwrap: 4 windows read, 268 capture SRAM reads, 67 words a window
    session 2 of unwrap: 9 windows read, 576 capture SRAM reads, 64 words a window
    0 errors in run unwrap
    check-unwrap rtl PASS
    check-unwrap netlist PASS

An uncommitted copy of the RTL whose unwrap is two bits narrower
(``UNWRAP_BITS = TURN_BITS + 14``, 22 bits) failed it, and so did that
copy's netlist, synthesized by ``make synth`` into a scratch folder and
run by ``make check-unwrap CHECK_NETLIST=...``::

    ERROR at 1785.4 ns: read of 0x100 (lane 0 SUM_PHASE, low word) of session 0: 0x001f9090, model 0x101f9090
    ERROR at 1837.4 ns: read of 0x108 (lane 0 SUM_SLOPE, low word) of session 0: 0x5d1e2ee8, model 0x551e2ee8
    ERROR at 1865.4 ns: read of 0x10c (lane 0 SUM_SLOPE, high word) of session 0: 0xffffffff, model 0x00000005
    ...
    18 errors in run unwrap
    check-unwrap netlist FAIL

The RTL copy gave the same 18 errors, three words of each lane in both
unwrap sessions. A copy one bit narrower (23 bits) passed, as the bound
says it must.

The capture SRAM reads
----------------------

The specification now states the fetch's reads (section Fetch): each
stream reads the words that hold its ``W`` bins once, so a window takes
``R = lead_count + sum over l of (((s + off[l]) mod 8) + W + 7) div 8``
reads, from ``W / 2`` to ``W / 2 + 4``; every read falls before the SRAM's
release at ``t0 + W + 16``, and no capture SRAM is read outside a fetch.

``model/cde_sram_reads.sv`` counts the reads at an SRAM model's pins,
window by window: the reads between two fills of a capture SRAM are one
window's fetch. The derivative's SRAM model instantiates the monitor;
``tests/sram_reads_bind.sv`` binds it to the base's SRAM model for the
base-size run. The derivative's bench checks, at the end of every
completed session of every run, that each window read ``R`` words and
that as many windows were read as ``KEPT``, and at every start that no
capture SRAM was read since the last check.

The mutant that survived 5.0 in both benches inverts bit 2 of the next
value of ``words_left_q`` in the lead stream. Its fate:

==========================================  ==============================================================
run                                         outcome
==========================================  ==============================================================
derivative, sign-off mutant check           caught by ``apb_reset``; control 20 of 20 caught (5.0: 19),
(``--only coverage,mutants``)               all 30 of 30
derivative, ``--record`` run                caught by ``apb_reset``; control 20 of 20, all 30 of 30
base, locked bench (sign-off mutant check)  survives, as in 5.0: the base's figure is the locked
                                            bench's alone, 100% and 95%
base-size run on an RTL copy with the       14 errors: every window of the three sessions two reads
mutation (``make check-unwrap``'s run)      over its span
==========================================  ==============================================================

The derivative's mutant run printed, for mutant 100::

    ERROR at 10245.4 ns: session 0: window 0 read 258 words of capture SRAM 0, its streams span 256
    ERROR at 10245.4 ns: session 0: window 1 read 258 words of capture SRAM 0, its streams span 256
    ERROR at 10245.4 ns: session 0: window 2 read 258 words of capture SRAM 1, its streams span 256
    ERROR at 12357.4 ns: session 1: window 0 read 10 words of capture SRAM 0, its streams span 8

and the base-size run on the RTL copy::

    ERROR at 2577.4 ns: session 0: window 0 read 68 words of capture SRAM 0, its streams span 66
    ERROR at 5505.4 ns: session 1: window 0 read 69 words of capture SRAM 0, its streams span 67
    ERROR at 9357.4 ns: session 2: window 0 read 66 words of capture SRAM 0, its streams span 64
    ERROR at 9357.4 ns: session 2: 9 windows in all read other than 64 words
    14 errors in run unwrap

The RTL copy applies the mutation to the lead stream alone, at the
register's next value under reset and at every enabled edge, as the
mutant check draws it. The check was also seen to fail on a copy whose
fetch reads while idle::

    ERROR at 2577.4 ns: session 0: window 4 read 1250 words of capture SRAM 1, its streams span 66
    ERROR at 2577.4 ns: session 0: 5 windows read from the capture SRAMs, 4 frames kept
    ERROR at 3058.0 ns: session 1: 481 capture SRAM reads between the end of the last run and this start
    21 errors in run unwrap

Every run of the derivative's bench passed with the check in the
four-state simulator (``make sim LAYOUT=4k``, 11 of 11) and in the
sign-off command's simulator (13.1 s for the eleven runs), and so did both
long runs (``workload-sustained``, 1,024 windows, and
``workload-largest``, 32,768 windows). ``make check-x`` and
``make check-scan`` passed on the derivative with the monitor in its SRAM
model.

The squared trace
-----------------

The cases reached ``2^45`` of the derivative's ``2^46`` bound. Both unwrap
cases now hold a third session, written by the committed generator:
lead bins ``(-128, -128)``, partner bins ``(127 - 128j, 127 - 128j)``, a
table of its own (table 6), nine kept frames at a shift of 0. Every entry
of a frame's matrix is then ``-16,256 - 16,384j``, all eight components of
``a`` and ``d`` clip at -131,072, and ``SUM_TRACE`` is ``W * 2^37``::

    unwrap  2 squared trace at its bound: s=0 W=512 N=9 sh=0 offsets=[512, 520, 1024],
              kept [0, 2, ..., 16], ..., saturated 111, SUM_TRACE 70368744177664 = 2^46 in every lane

In the base it is ``2^44`` (above). The bench matches every sum with the
model bit for bit, so both bounds are reached in the RTL and, through the
gate simulation and ``make check-unwrap``, in the netlists.

Sign-off runs
-------------

The derivative's record
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's bench changed, so ``signoff run
signoff/primula_cde_4k.toml --record -j 12`` ran again, on a working tree
of the figures commit's design inputs with the derivative's 5.0 layout
(``13_final.odb`` ``a58789db``, ``final.gds`` ``9f97747d``). It ended with
``SIGNOFF PASS primula_cde_4k: 28 passed``, in func and shift, in about
16 min (its last check ended 933 s after the start), the record not applicable because it wrote
the figures::

    PASS  bench        15 of 15 items passed, 191 s
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  gatesim      22 of 22 items passed, 702 s
    PASS  rtl          7 of 7 items passed, 817 s
            note: not a full proof: 51 of 35139 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 849 s
    PASS  drc          3 of 3 items passed, 933 s
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS primula_cde_4k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The fifteen recorded figures came out as 5.0's (setup +28.5 ps at SS,
hold +12.6 ps at FF, power 42.021 mW, die 59,533 um2 at 2:1, 50,384
cells, frame interval 1,024 cycles), so ``runs/signoff.csv`` kept its
rows. Coverage stayed at 100% of lines and 98.7% of branches (229 of
232). The mutant check caught 30 of 30 over all modules (one more proved
equivalent) and 20 of 20 in control logic, against 19 of 20 in 5.0:
mutant 100 (``rtl/cde_fetch_stream.sv:50: bit 2 of the value after 'if
(rst) begin' inverted, in the logic of
u_fetch.g_stream[0].u_stream.words_left_q``) is caught by
``test=apb_reset``. The eleven bench runs took 9.7 s together in the
sign-off command's simulator.

Release run
~~~~~~~~~~~

A clean clone of ``e8354e5``, with ``build/`` a fresh folder, ran
``make signoff SIGNOFF_FLAGS="--release -j 10"``. It synthesized both
netlists, built the three layouts with their GDS and views, signed off
each configuration with the sign-off command's release bars, and ran the
project's checks on each layout, ``make check-unwrap`` among them on both
base layouts. It took 81 min (15:33:50 to 16:54:46) and exited with 0.

=======================  ==========================  =============================================================
configuration            verdict (``--release``)     layout
=======================  ==========================  =============================================================
``primula_cde``          SIGNOFF PASS, 29 passed     standard outline, 1.0 GHz
``primula_cde_1g1``      SIGNOFF PASS, 29 passed     standard outline, 1.1 GHz (the same layout)
``primula_cde_compact``  SIGNOFF PASS, 29 passed     compact outline, 1.0 GHz
``primula_cde_4k``       SIGNOFF PASS, 29 passed     the derivative's outline, 1.0 GHz
=======================  ==========================  =============================================================

Each verdict counts the lock, the goals and the record among the checks
passed, and names frozen, antenna, rebuilt, levels and faults as not
applicable.

========================================  ============  ==================================
database (sha256, first 8)                release run   against 5.0
========================================  ============  ==================================
base netlist, ``build/synth``             ``d439f877``  the same
derivative netlist, ``build/synth_4k``    ``d35e6cff``  the same
standard ``13_final.odb``                 ``c609e77e``  the same
compact ``13_final.odb``                  ``3c34ac97``  the same
derivative ``13_final.odb``               ``a58789db``  the same
standard ``final.gds``                    ``fdf6f538``  the working tree's, the same
compact ``final.gds``                     ``8a80b3ba``  the working tree's, the same
derivative ``final.gds``                  ``9f97747d``  5.0's, the same
========================================  ============  ==================================

No database moved. The figures that the four runs printed are those of
``runs/signoff.csv``:

=======================  ===========  =========  ===========  ==========
configuration            setup, SS    hold, FF   power, TT    cells
=======================  ===========  =========  ===========  ==========
``primula_cde``          +54.6 ps     +11.7 ps   41.285 mW    50,093
``primula_cde_1g1``      +22.6 ps     +11.7 ps   43.205 mW    50,093
``primula_cde_compact``  +49.3 ps     +9.3 ps    41.391 mW    50,093
``primula_cde_4k``       +28.5 ps     +12.6 ps   42.021 mW    50,384
=======================  ===========  =========  ===========  ==========

Every project check passed on each layout: the floorplan rules on the
finished layout, scan shift through 16 chains, unknown outputs after
reset on the RTL and the routed netlist, the SLVT share (4.5%, 3.4%,
4.4%), the clock report, the spare groups, scan capture at SS and FF, the
base-size unwrap run on the RTL and on the standard and compact routed
netlists (``check-unwrap rtl PASS``, ``check-unwrap netlist PASS``), and
at each grade freeze and broadcast timing (+66.8 and +34.8 ps standard,
+97.7 ps compact, +101.0 ps derivative), the hand-off views and both long
workload runs, which in the derivative now check the read count of all
1,024 and 32,768 windows.

Continuous integration
----------------------

``.ci/run`` ran ``make ci`` from a clean clone of ``e8354e5`` with an empty
``HOME`` and passed 13 of 13 parts in 911 s (5.0: 12 of 12 in 815 s). The
new part, ``unwrap_base`` (``make check-unwrap`` on the RTL and the placed
netlist), took 3 s; the derivative's function checks took 122 s to their
last check. The commits after ``e8354e5`` change only records and the
README.

Open items
----------

- The DRC windows that no draw judged (5.0's maps: 154 of the standard
  layout's 435, 106 of the compact's 338, 253 of the derivative's 630).
- The sign-off command's comparison of the RTL with the routed netlist
  leaves 40 compare points of the base and 51 of the derivative, in the
  fit's cross-product reduction, on 20,000 random cycles.
- The SRAM's timing and power rest on its single typical view; decap
  leakage is not in the power.
- The base's mutation figure is the locked bench's, with the
  ``words_left_q`` survivor; the base-size run kills that mutant, but it
  is a run of the project's own, not a part of the sign-off command's
  check.
- The read check skips sessions cut by a core reset and counts reads, not
  their edges; the base's read count is checked on the base-size run's
  three sessions alone.
- The derivative's bench is largely a copy of the locked base bench, and
  in both unwrap cases the three lanes see the same bins.
