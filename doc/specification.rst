PRIMULA-CDE specification
=========================

PRIMULA-CDE estimates chromatic dispersion and differential group delay (DGD)
during link acquisition, before the frequency-domain equalizer has a
dispersion value. It captures FFT bins from the equalizer's tap, correlates
each lead bin with partner bins about one symbol rate higher in
``NUM_LANES`` correlation lanes, averages the 2x2 Jones products over up to
32,768 frames in SRAM, and then runs a shared fit unit. The fit leaves four
48-bit sums per lane, from which firmware takes the dispersion (phase slope)
and the DGD (trace-to-determinant ratio), using the lane with the strongest
determinant. There is one block per receive channel.

The block is hardened as one flat ASAP7 macro, ``primula_cde``, clocked at
1.0 GHz by ``core_clk``. An APB4 slave on the asynchronous ``apb_clk``
(250 MHz) programs runs and returns results. The ports and registers are
specified in :doc:`interface`, and the physical plan in :doc:`floorplan`.

``NUM_LANES`` is 3. The RTL accepts 2 to 4. Each lane owns two accumulator
SRAMs, and two more SRAMs capture frames, so three lanes use eight
fakeram7_64x256 macros.

Conventions
-----------

- Every number is two's complement unless it is called unsigned.
- ``>>>`` is an arithmetic right shift, which rounds toward minus infinity.
- An *edge* is a rising edge of ``core_clk``. Edges are numbered by the
  edge at which the port registers sample the tap inputs and ``freeze``.
- A *hold edge* is an edge at which the freeze hold is in force (see
  `Freeze`_). Every other edge is an *active edge*. "n active edges after
  t" counts active edges only.
- ``W`` is the window length, ``s`` the window start, ``off[l]`` the offset
  of lane ``l``, ``N`` the frame count and ``sh`` the fit shift, all taken
  from the registers when a run starts.

Data format
-----------

A tap beat carries eight FFT bins. Bin ``b`` of a beat is
``tap_data[32b+31:32b]``:

=========  ==========================
bits       field
=========  ==========================
7:0        X polarization, in phase
15:8       X polarization, quadrature
23:16      Y polarization, in phase
31:24      Y polarization, quadrature
=========  ==========================

Each field is an 8-bit signed integer. Beat ``j`` of a frame (``j`` from 0
to 127) carries FFT bins ``8j`` to ``8j+7``, so a 1,024-point frame is 128
beats. ``tap_sof`` is asserted with beat 0. A beat is transferred at an edge
where ``tap_valid`` is high, and ``tap_sof`` counts only with
``tap_valid``. Beats may be separated by idle cycles. All bin arithmetic is
modulo 1,024.

Run overview
------------

A run is started by writing ``CTRL.START``. It passes four phases:

1. *Capture.* ``tap_req`` is high. Frames are captured and accumulated
   until ``N`` frames have been kept.
2. *Drain.* The last kept frame is fetched and accumulated.
3. *Fit.* The fit unit reads every lane's accumulators and forms the sums.
4. *Done.* ``STATUS.DONE`` is set, the sums are readable and the
   ``apb_clk`` domain raises ``irq``.

The window covers the lead bins ``(s + k) mod 1024`` for window index
``k = 0 .. W-1``. Lane ``l`` pairs lead bin ``k`` with the partner bin
``(s + k + off[l]) mod 1024``.

Start checks
~~~~~~~~~~~~

The capture SRAM holds a lead region of 17 words and a partner region of
47 words. At a start the following values are derived:

- ``lead_beat = s >> 3`` and ``lead_count = ((s & 7) + W + 7) >> 3``
- ``pmin`` and ``pmax``, the least and greatest ``off[l]`` taken as
  unsigned numbers from 0 to 1,023
- ``partner_bin = (s + pmin) mod 1024``, ``partner_beat = partner_bin >> 3``
- ``partner_count = ((partner_bin & 7) + (pmax - pmin) + W + 7) >> 3``

The start is refused, ``STATUS.REFUSED`` is set and nothing else changes,
when any of these holds:

- ``W`` is 0 or greater than 128
- ``N`` is 0 or greater than 32,768
- ``partner_count`` is greater than 47
- the lead beats ``(lead_beat + i) mod 128, i < lead_count`` and the
  partner beats ``(partner_beat + i) mod 128, i < partner_count`` share a
  beat

Offsets that straddle bin 0 (for example 1,020 and 4) give a large
``pmax - pmin`` and are refused.

Capture
-------

Every tap input is registered at its pin. The port registers and the frame
tracker behind them run at every edge, including hold edges, so beat
counting never slips.

Frame tracking
~~~~~~~~~~~~~~

A *frame* begins with a beat that has ``tap_sof`` and lasts for 128 beats.
Beats after the 128th and before the next ``tap_sof`` belong to no frame. A
``tap_sof`` that arrives before the 128th beat ends the current frame early
(an *early start of frame*) and begins a new one.

For the tap, the capture phase begins at the edge at which ``tap_req``
rises, one edge after the sequencer enters its capture phase, and ends at
the edge at which ``KEPT`` reaches ``N``. ``KEPT``, ``OFFERED`` and
``next_sram`` are cleared at the first of these edges. The rules look at
the state after the edge that sampled ``tap_sof``, so a ``tap_sof`` sampled
at the edge at which ``tap_req`` rises is counted and can be taken, and one
sampled at the edge at which ``KEPT`` reaches ``N`` is neither counted nor
taken.

While the run is in the capture phase, every frame that begins counts in
``OFFERED``. A frame is *taken* when all of these hold after the edge at
which its ``tap_sof`` was sampled:

- the run is in the capture phase
- the previous frame was not taken (at a run start, the previous frame
  counts as not taken)
- ``KEPT`` plus the number of taken frames not yet decided is less than
  ``N``
- a capture SRAM is empty

The capture writes into SRAM ``next_sram`` when it is empty, else into the
other one, and then sets ``next_sram`` to the other SRAM. ``next_sram`` is 0
after reset and at a run start. With frames arriving back to back, every
second frame is taken and the SRAMs alternate.

Writes and the keep rule
~~~~~~~~~~~~~~~~~~~~~~~~

Beat ``j`` of a taken frame is *wanted* when it lies in the lead region or
the partner region:

- lead: ``(j - lead_beat) mod 128 < lead_count``, written to address
  ``(j - lead_beat) mod 128``
- partner: ``(j - partner_beat) mod 128 < partner_count``, written to
  address ``17 + ((j - partner_beat) mod 128)``

A beat sampled at the port at edge ``m`` is loaded into the second capture
stage at edge ``m+1`` and written into the SRAM at edge ``m+2``. Both
registers are held at hold edges. A taken frame is *discarded* when any of
these occurs:

- for a wanted beat, edge ``m+1`` or edge ``m+2`` is a hold edge
- an early start of frame ends it

Otherwise it is *kept*. Two taken frames can be undecided at once, when
a frame of one beat follows a taken frame and is followed by another
frame before the first decision falls. The decision falls at edge ``m+3`` of its beat 127,
or at edge ``m+1`` of the early ``tap_sof``. At that edge a kept frame sets
the SRAM's full flag and increments ``KEPT``, and a discarded frame frees
its SRAM. When ``KEPT`` reaches ``N``, the capture phase ends and
``tap_req`` falls after that edge.

Fetch
-----

The fetch unit reads a full capture SRAM and delivers, for each window
index ``k``, the lead bin and each lane's partner bin in the same cycle. It
reads one word a cycle at most, and buffers two words for the lead stream
and for each lane's partner stream.

Fetch timing is fixed in active edges, because the keep rule depends on
when an SRAM becomes empty:

- A fetch starts at the first active edge ``t0`` at which the fetch is idle
  and a capture SRAM is full. If both are full, the one kept first goes
  first. A full flag set at edge ``e`` is seen from the first active edge
  after ``e``.
- The SRAM's full flag is cleared at active edge ``t0 + W + 16``.
- The fetch is busy through active edge ``t0 + W + 24`` and can start
  again at the next active edge. The gap keeps at least three idle cycles
  between the last accumulator write of one window and the first read of
  the next, so that a bank is never read and written in one cycle.

The reads of the capture SRAMs are their power, and the last of them
bounds when an SRAM can be released, so their number is fixed too. Each
stream reads the words that hold its ``W`` bins once, in order, and no
other word: the lead stream the ``lead_count`` words from address 0, and
the partner stream of lane ``l`` the
``(((s + off[l]) mod 8) + W + 7) div 8`` words from the one that holds
its partner bin of window index 0. A window therefore takes

``R = lead_count + sum over l of (((s + off[l]) mod 8) + W + 7) div 8``

reads, from ``W / 2`` to ``W / 2 + 4`` for a ``W`` that is a multiple of
8, and a stream stops at its last word. Every read of a fetch falls before
the SRAM's full flag is cleared at ``t0 + W + 16``, and no capture SRAM is
read outside a fetch. Each kept frame is fetched once, so a run reads
``KEPT * R`` words of the capture SRAMs.

The lead bin is registered once at the fetch unit and again in each lane,
so all lanes see it in the same cycle.

Correlation lanes
-----------------

For window index ``k``, lane ``l`` forms the 2x2 matrix of the lead Jones
vector ``L = (LX, LY)`` times the conjugate of its partner vector
``P = (PX, PY)``:

``M[r][c] = L[r] * conj(P[c])``, where for complex ``a`` and ``b``
``Re(a * conj(b)) = ar*br + ai*bi`` and ``Im(a * conj(b)) = ai*br - ar*bi``.

Each component is a 17-bit exact sum of two signed 8x8 products. The
accumulator word holds eight 32-bit components:

==========  ===========
bits        component
==========  ===========
31:0        Re M[X][X]
63:32       Im M[X][X]
95:64       Re M[X][Y]
127:96      Im M[X][Y]
159:128     Re M[Y][X]
191:160     Im M[Y][X]
223:192     Re M[Y][Y]
255:224     Im M[Y][Y]
==========  ===========

Window index ``k`` is kept in bank ``k & 1`` at address ``k >> 1``. The
first kept frame of a run writes the product, and every later frame adds
it, modulo 2^32. With 8-bit inputs a component changes by at most 32,768
a frame, so 32,768 frames cannot overflow.

The product is reduced in one carry-save tree per component and registered
in carry-save form, with both vectors at the full 32-bit width. The sign
extension is folded into the tree modulo 2^32, because sign-extending a
17-bit sum and carry pair vector by vector gives a wrong sum (*Integer
Arithmetic Algorithms*, sections "Baugh-Wooley Multiplication" and
"Carry-Save Representation"). The bank word is read, added in a 3:2 layer and a 32-bit prefix
adder, and written back three cycles after the read.

Fit
---

After the drain, the fit unit processes lane 0, then lane 1 and so on, and
within a lane the window indices ``k = 0 .. W-1`` in order. Every width
below is exact, and the reference model follows the same steps.

1. *Shift and saturate.* Each 32-bit component ``A`` becomes
   ``clamp(A >>> sh, -131072, 131071)``, an 18-bit value. The four complex
   entries are ``a = M[X][X]``, ``b = M[X][Y]``, ``c = M[Y][X]`` and
   ``d = M[Y][Y]``. A component is clipped when ``A >>> sh`` lies outside
   -131,072 to 131,071. From release 1.2, the first clip of any of the
   eight components of any window index of lane ``l`` sets
   ``STATUS.SATURATED`` bit ``l`` (see `Saturation flags`_).
2. *Determinant and trace.* ``D = a*d - b*c`` as a complex number with
   38-bit real and imaginary parts, and ``T = a + d`` with 19-bit parts.
   Both are exact.
3. *Normalization.* ``e`` is the least value from 0 to 20 for which both
   ``Re(D) >>> e`` and ``Im(D) >>> e`` lie in -131,072 to 131,071. Then
   ``x = Re(D) >>> e`` and ``y = Im(D) >>> e``.
4. *CORDIC.* Angles are 16-bit binary angles, 65,536 to a full turn, with
   wrapping arithmetic. If ``x < 0`` then ``x0 = -x``, ``y0 = -y`` and
   ``z0 = 32768``, else ``x0 = x``, ``y0 = y`` and ``z0 = 0``. The values
   ``x`` and ``y`` are held at 22 bits. For ``i = 0 .. 15``:

   - if ``y_i >= 0``: ``x_{i+1} = x_i + (y_i >>> i)``,
     ``y_{i+1} = y_i - (x_i >>> i)``, ``z_{i+1} = z_i + A_i``
   - else: ``x_{i+1} = x_i - (y_i >>> i)``,
     ``y_{i+1} = y_i + (x_i >>> i)``, ``z_{i+1} = z_i - A_i``

   with ``A_i = round(atan(2^-i) * 32768 / pi)``:
   8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.
   The phase ``p`` is ``z_16`` as a signed 16-bit number and the magnitude
   is ``mag = x_16 >> 3``, a 16-bit unsigned number. ``x_16`` stays below
   2^19, so ``mag`` cannot overflow. The magnitude keeps the CORDIC gain
   (about 1.6468) and the factor 1/8, which firmware divides out.
5. *Unwrap.* ``u_0 = p_0``. For ``k >= 1``,
   ``delta = (p_k - p_{k-1})`` wrapped to a signed 16-bit number and
   ``u_k = u_{k-1} + delta``, held at 24 bits.
6. *Sums.* For each lane, four 48-bit sums start at zero and add, for every
   ``k``:

   ==============  ==========================  ===========
   sum             term                        bound
   ==============  ==========================  ===========
   ``SUM_PHASE``   ``u_k``                     2^29
   ``SUM_SLOPE``   ``k * u_k``                 2^36
   ``SUM_MAG``     ``mag_k << e_k``            2^43
   ``SUM_TRACE``   ``Re(T)^2 + Im(T)^2``       2^44
   ==============  ==========================  ===========

   None can overflow 48 bits.

The magnitude in natural units is ``mag << e`` times ``8 / 1.6468``. With
the phase in binary angles, firmware fits the slope of ``u`` against ``k``
from ``SUM_PHASE``, ``SUM_SLOPE`` and ``W``.

A 2x2 determinant of zero gives ``x = y = 0``. The CORDIC then adds every
``A_i`` and gives a phase of 18,182 and a magnitude of 0. The model and the
RTL agree on this value.

Reachable values
~~~~~~~~~~~~~~~~

Because ``p_0`` and every ``delta`` lie in -32,768 to 32,767, ``u_k`` lies
in ``-2^15 * (k + 1)`` to ``(2^15 - 1) * (k + 1)``. At ``k = 127`` that is
``-2^22`` to ``2^22 - 128``, which needs 23 bits. ``u_k`` is held at 24,
one bit above the need, so no unwrap can wrap. Every CORDIC phase is
even, because ``z_0`` is even and an even number of the angles ``A_i``
(ten) are odd, so the positive side ends at ``2^22 - 256`` in practice.

The bounds in the table above take the largest term for every ``k``.
Since ``|u_k|`` grows with ``k``, summing ``2^15 * (k + 1)`` and
``k * 2^15 * (k + 1)`` over ``k = 0 .. 127`` gives the bounds that a
128-bin window can reach. ``SUM_MAG`` and ``SUM_TRACE`` follow as in
`Sums at 512 bins`_:

=====================  =====================================  ===================
sum                    reachable bound                        value
=====================  =====================================  ===================
``SUM_PHASE``, below   ``-2^15 * 128 * 129 / 2``              -270,532,608
``SUM_PHASE``, above   ``(2^15 - 1) * 128 * 129 / 2``         270,524,352
``SUM_SLOPE``, below   ``-2^15 * 127 * 128 * 129 / 3``        -22,905,094,144
``SUM_SLOPE``, above   ``(2^15 - 1) * 127 * 128 * 129 / 3``   22,904,395,136
``SUM_MAG``            ``128 * 0.206 * 2^36``                 about ``2^40.8``
``SUM_TRACE``          ``128 * 2^37``                         ``2^44``
=====================  =====================================  ===================

The unwrap case of the base, in ``tests/cases/unwrap``, steps the
determinant phase by nearly half a turn a bin across a 128-bin window, as
the derivative's does across 512 bins:

- Falling, ``p_0`` is -32,768 and every ``delta`` is -32,768, so
  ``u_127`` is ``-2^22`` (-4,194,304), ``SUM_PHASE`` is -270,532,608 and
  ``SUM_SLOPE`` is -22,905,094,144, each at its bound.
- Rising, ``p_0`` is 32,686 and every ``delta`` lies in 32,764 to 32,766,
  so ``u_127`` is 4,193,932, 116 below the even bound, with ``SUM_PHASE``
  at 270,504,080 and ``SUM_SLOPE`` at 22,902,877,928, within 0.008% of
  the positive bounds.
- A third window clips all eight components of ``a`` and ``d`` at
  -131,072 for every ``k``, so that ``SUM_TRACE`` is ``2^44``.

An RTL copy whose ``u_k`` is held at 22 bits fails this case; one at 23
bits passes it, as the bound says it must.

Freeze
------

``freeze`` comes from the DSP's acquisition sequencer and pauses averaging
while the sampling-clock loop retunes. It is synchronous to ``core_clk`` and
passes three register stages: the port register, one regional copy per
unit, and local copies per register group. Every local copy has the same
depth, so every unit holds at the same edge.

If ``f(n)`` is the value of ``freeze`` sampled at edge ``n``, edge ``e`` is
a hold edge exactly when ``f(e-3)`` is 1. At a hold edge no register
changes, except the tap port registers, the frame tracker with its keep
decision, ``KEPT``, ``OFFERED``, the register file and the APB handshake.
In particular no pipeline stage, lane, fetch or fit register, no sequencer
state and no SRAM changes, and no SRAM is enabled. The local copy gates
the clock-gate enables, the register enables and each SRAM's ``ce_in``.

An SRAM read issued before a hold is consumed after it, because ``rd_out``
keeps its value until the next read. Averaging therefore resumes with no
bin pair lost or counted twice. A frame whose capture overlaps a hold is
discarded by the keep rule and does not count. Results never depend on
freeze, except through which frames are kept.

Control
-------

The sequencer has the states idle, capture, drain and fit. A start that
passes the checks sets ``STATUS.BUSY``, clears ``STATUS.DONE``, ``KEPT`` and
``OFFERED``, and the sequencer enters the capture phase at the first active
edge after that. A start written during a hold is accepted at once, and
the run begins when the hold ends. The sequencer enters the drain at the
first active edge after the edge at which ``KEPT`` reaches ``N``, so
``STATUS`` reads phase 1 through a hold that follows that edge.

The drain ends when no capture SRAM is full, the fetch is idle and the
lanes have written their last word. The fit then starts, clears the sums,
and when the last lane is done sets ``STATUS.DONE`` and clears
``STATUS.BUSY``. ``STATUS.DONE`` stays set until the next start or a core
reset.

Saturation flags
----------------

A ``SHIFT`` that is too small for the accumulated matrices clips their
components, which flattens the determinant and the trace of that lane.
The block shows this to firmware with one flag per lane, ``STATUS`` bit
``8 + l``. Release 1.2 added the flags by a metal-only ECO on the layout of
release 1.1, built from its spare cells. Release 2.0 builds the same flags
in the RTL, with the same behaviour at every port and register.

- A flag is set at the edge at which the fit's shift-and-saturate stage
  registers a window index of its lane with at least one clipped
  component. It stays set for the rest of the run.
- An accepted start clears every flag. A refused start leaves them as they
  are, and so does a start written while busy.
- A core reset clears them. Freeze never sets them, since the fit does not
  advance at a hold edge. Like ``DONE`` and ``REFUSED`` they belong to the
  register file, so a start accepted at a hold edge still clears them.
- They are final while ``STATUS.DONE`` is set.
- Bits of lanes at or above ``NUM_LANES`` read zero.

Firmware should read the flags together with the sums, and repeat a run
with a larger ``SHIFT`` for a lane whose flag is set.

Clocks and resets
-----------------

``core_clk`` and ``apb_clk`` are asynchronous. The only crossings are the
APB request and acknowledge with their held address, data and response,
the run-end toggle into ``irq``, and the core's reset status into the
``apb_clk`` domain. Each level crosses through a two-flop synchronizer. The
held words are loaded only after the level that qualifies them has been
synchronized, and they have no reset, so they stay stable until the other
domain has taken them, also across a reset of the domain that holds them.
The core toggles the run-end flag once a run, because ``DONE`` can be
cleared by a start one ``core_clk`` cycle after it is set.

Each reset is asserted asynchronously at its port, synchronized in its own
domain by two flops, and acts synchronously inside. Only those two flops
have an asynchronous reset. Each reset is released 16 cycles of its own
clock after its synchronizer. For the core reset this makes even a short
pulse on ``core_rst_n`` long enough for the ``apb_clk`` domain to see.

A reset of one domain alone leaves the other running:

- A core reset aborts any run, clears every core register to its reset
  value (the read stage and the reply words have none and keep the last
  reply), drops ``tap_req``, clears the regional and local freeze copies
  (the port register samples ``freeze`` at every edge) and forces every
  clock-gate enable on while it lasts, so that the synchronous reset
  reaches every gated register. SRAM contents are not cleared.
- An APB reset clears the bridge's control and ``irq``. The request
  words keep their value, since they have no reset. A run in progress
  goes on. The bridge's synchronizer of the core's reset status has no
  reset either and samples through an APB reset, so the bridge acts on
  the core's state from the edge at which it leaves reset.

Clock gating is used throughout. Each gate is a ``cde_clock_gate``, whose
enable is sampled while the clock is low. Besides the register groups,
every SRAM has a gate of its own in ``cde_sram``, enabled by the SRAM's
``ce_in`` or by the core reset. The SRAM's clock therefore runs only in the
cycles in which it reads or writes, while the core reset lasts, and while
``scan_en`` is high. ``rd_out`` changes only on a clocked read, so it still
holds until the next read. ``ce_in`` carries the local freeze copy, so a
hold edge stops the SRAM's clock as well, within the same three-edge bound.

``scan_mode`` is a static test input. When it is high, ``cde_clock_mux``
clocks the ``apb_clk`` domain from ``core_clk``, so that all 16 scan chains
shift on ``core_clk``. ``scan_en`` drives the test enable of every clock
gate. In shift it opens every gate, the SRAMs' included, so that every
register behind a gate shifts at each edge. The SRAMs are not in the
chains and their contents are not defined after a shift. In capture
``scan_en`` is low and each gate follows its functional enable, so the
capture edge tests the enable logic of the gates like any other logic.

Speed grades
------------

One layout is signed off at two grades. The 1.0 GHz grade is the
requirements' own. The 1.1 GHz grade serves a receiver whose DSP runs
faster, and keeps the same share of the period outside the block on the
tap interface.

=======================================  ============  ============
item                                     1.0 GHz       1.1 GHz
=======================================  ============  ============
``core_clk`` period in ``func``, SS      1,000 ps      909 ps
tap and freeze inputs, ``tap_req``       650 ps        591 ps
inside the block on a tap path           350 ps        318 ps
=======================================  ============  ============

Shift, ``apb_clk``, the APB, ``irq`` and scan budgets, the uncertainties
and the power limit are the same at both grades. The ``func``
constraints take the period and the tap budget from the variables
``CDE_CORE_PERIOD`` and ``CDE_TAP_DELAY`` (ps), which each sign-off
configuration sets and the flow sets to the faster grade.

On release 2.0's layout at 909 ps, the fit and the lane product trees
missed by 47.5 and 23.7 ps, and the tap ports, SRAM reads and the freeze
port kept +1.8, +9.0 and +18.0 ps. The full budget by class, with the
cause of each worst path and the measure taken, is in the run record
Timing budget of the 1.1 GHz grade. Every register stage must hold to
about 620 ps of logic at SS at the faster grade.

Outlines
--------

The block is laid out on two outlines from one synthesized netlist, at
909 ps. Both have the same function, ports, pin order, SRAMs, stack order
and power grid pitch; they differ only in their physical implementation.

=======================================  =========================  =========================
item                                     standard outline           compact outline
=======================================  =========================  =========================
die, at most                             40,600 um2                 32,400 um2
die                                      284.58 x 142.29 um         254.34 x 127.17 um
width over height                        1.99 to 2.01               1.99 to 2.01
starting utilization                     54%                        68.3%
placed utilization, at most              70%                        72%
grades                                   1.0 GHz and 1.1 GHz        1.0 GHz
``func`` timed by placement and repair   909 ps, tap 591 ps         1,000 ps, tap 650 ps
power at TT on the workload, at most     46.0 mW at 1.0 GHz         46.0 mW
sign-off configurations                  ``primula_cde``,           ``primula_cde_compact``
                                         ``primula_cde_1g1``
=======================================  =========================  =========================

The compact outline fits the slot that a dual-channel DSP reserves for
each of its two estimators, 20% less than the standard outline. Every
other target of the 1.0 GHz grade holds on it unchanged. ``LAYOUT``
(``standard``, ``compact`` or ``4k``) selects a layout's netlist,
settings, folders and configurations in the build; :doc:`floorplan`,
section The compact outline, derives its figures.

Power
-----

Power is judged at TT over the workload run, with the activity of the
simulation. The sign-off command adds the specification's 2.5 mW for each
SRAM to the power of the cells and the SRAMs' Liberty view, so 20 mW of
every figure is fixed. Release 1.2 signs off at 55.6 mW. Its budget by
group is in the run record Power budget of release 1.2, made by ``make
power-budget`` from the 1.2 sign-off run.

The SRAM's view charges 1.345 pJ at every rise and every fall of its clock
pin, whether ``ce_in`` is high or not. In 1.2 each of the eight clock pins
hangs on a free-running leaf of the tree, and the eight take 21.5 mW of the
55.6. A lane bank is enabled in 0.395 of the workload's cycles (the cycles
in which its lane streams) and a capture SRAM in 0.15 of them, so each SRAM
gets a clock gate of its own (section Clocks and resets). The other
measures of the budget, with the saving that each should give on the 1.2
run:

=======================================  ================  =======================================
measure                                  planned saving    in release 2.0
=======================================  ================  =======================================
SRAM clock gating                        14.29 mW          taken
clock gates for free-running registers   0.49 mW           not taken
operand isolation of the lanes           none              not needed
hold buffers removed at their cause      at most 0.33 mW   measured after the SRAM clock change
threshold voltage and cell size          at most 0.03 mW   not taken
=======================================  ================  =======================================

Of the 831 registers on free-running leaves, the fit's copies of the run
settings and the capture's counters hold in most cycles. Gates on them
would save 0.49 mW, 1% of the block, and would add enables whose faults
show at no port. We leave them as they are. The lanes need no operand
isolation, because their input registers, and with them the product trees
and the lead broadcast, are already behind clock gates that open only
while bins stream. The hold buffers on the SRAM inputs (592 of the 2,228)
are set by the SRAM's 50 ps hold and the SRAM clock lead at FF, which the
gated SRAM clock path changes, so that saving is measured after the
change. The standard cells leak 35 uW at TT, and the SRAMs 1.03 mW, which
no cell swap reaches.

Reference model
---------------

``model/primula_cde_model.py`` implements this specification. It takes the
run's registers, the tap stream and the freeze samples edge by edge, applies
the capture rules, the keep rule and the fetch timing edge by edge, and
returns the kept frames, ``KEPT``, ``OFFERED`` and the twelve sums bit for
bit.

The 4,096-point derivative
--------------------------

Long-haul links carry more chromatic dispersion than the base's equalizer
compensates, so the long-haul line card uses a 4,096-point FFT equalizer.
Its tap carries the same 256-bit beats of eight bins, so a frame is 512
beats. The roll-off region, where a lead bin and its partner one symbol
rate higher both carry signal, spans four times as many bins, and the
derivative ``primula_cde_4k`` averages windows of up to 512 bins.

The derivative keeps the base's ports, pin order on each edge, clocks,
port budgets, scan, freeze rule, lanes, fit arithmetic and register
addresses. Only the frame length, the bin arithmetic, the memories and
what addresses them change. Every rule of the sections above holds for it
with the sizes below, and a rule that is not restated here is the base's.
The derivative is signed off at the 1.0 GHz grade only, against the
requirements' targets, on an outline of its own (2:1 at 54% starting
utilization) in the slot that the line card reserves for it. Its die is
fixed at its RTL freeze.

===================================  ==========================  ==========================
item                                 base                        derivative
===================================  ==========================  ==========================
frame                                1,024 bins, 128 beats       4,096 bins, 512 beats
bin arithmetic                       modulo 1,024                modulo 4,096
window length ``W``                  1 to 128                    1 to 512
capture SRAM                         64 words                    256 words
lead region, addresses               0 to 16 (17 words)          0 to 64 (65 words)
partner region, addresses            17 to 63 (47 words)         65 to 255 (191 words)
accumulator bank                     64 words                    256 words
SRAM                                 fakeram7_64x256             fakeram7_256x256
``ID``                               ``0x43444523``              ``0x43444B23``
===================================  ==========================  ==========================

Both SRAMs have the same pin edge, access time and power tables, and the
256x256 has 8 address bits. A window of 512 bins spans at most
``(7 + 512 + 7) >> 3 = 65`` beats when it starts inside a beat, which sets
the lead region, and the partner region takes the other 191 words.

Frame and window
~~~~~~~~~~~~~~~~

Beat ``j`` of a frame (``j`` from 0 to 511) carries FFT bins ``8j`` to
``8j+7``. A frame begins with a beat that has ``tap_sof`` and lasts for 512
beats, and a ``tap_sof`` before the 512th beat is an early start of frame.
The keep decision of a frame falls at edge ``m+3`` of its beat 511. The
window covers the lead bins ``(s + k) mod 4096`` for ``k = 0 .. W-1``, and
lane ``l`` pairs lead bin ``k`` with partner bin
``(s + k + off[l]) mod 4096``.

The start checks derive ``lead_beat``, ``lead_count``, ``partner_beat``
and ``partner_count`` with the base's formulas, with ``pmin`` and ``pmax``
taken as unsigned numbers from 0 to 4,095 and ``partner_bin`` modulo
4,096. The start is refused, ``STATUS.REFUSED`` is set and nothing else
changes, when any of these holds:

- ``W`` is 0 or greater than 512
- ``N`` is 0 or greater than 32,768
- ``partner_count`` is greater than 191
- the lead beats ``(lead_beat + i) mod 512, i < lead_count`` and the
  partner beats ``(partner_beat + i) mod 512, i < partner_count`` share a
  beat

Beat ``j`` of a taken frame is written when it is wanted:

- lead: ``(j - lead_beat) mod 512 < lead_count``, written to address
  ``(j - lead_beat) mod 512``
- partner: ``(j - partner_beat) mod 512 < partner_count``, written to
  address ``65 + ((j - partner_beat) mod 512)``

How the offsets bound the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the start and the offsets are set, each refusal bounds ``W``. With
``r = s & 7`` and ``d = pmax - pmin``, and a valid frame count, the start
passes exactly when all of these hold:

- ``1 <= W <= 512``
- ``W <= 8 * ((r + pmin) >> 3) - r``, so that the lead's last beat comes
  before the partner's first
- ``W <= 4096 - r - pmax``, so that the partner's last beat comes before
  the lead's first beat of the next frame, 512 beats on
- ``W <= 1528 - d - ((r + pmin) & 7)``, so that the partner region holds
  at most 191 words

The largest window for given offsets is the least of the four right-hand
sides, and no window passes when that is below 1. For a start on a beat
boundary (``r = 0``) it is
``min(512, 8 * (pmin >> 3), 4096 - pmax, 1528 - d - (pmin & 7))``. A
512-bin window at such a start therefore passes with any offsets whose
least value is at least 512, whose greatest is at most 3,584 and whose
spread ``d + (pmin & 7)`` is at most 1,016 bins, so three distinct
offsets leave room for a full window. For example
``s = 0``, ``W = 512`` and offsets 1,248, 1,256 and 1,272 give lead beats
0 to 63 and partner beats 156 to 222 (67 words), and the start passes.
The bounds at ``s = 0`` and ``W = 512``:

====================  ========  =====================================================
offsets               outcome   reason
====================  ========  =====================================================
512, 1,000, 1,528     passes    ``partner_count`` is 191
512, 1,000, 1,529     refused   ``partner_count`` is 192
511, 1,000, 1,200     refused   partner beat 63 is the lead's last beat
3,584, 3,000, 3,200   passes    the partner region ends at beat 511
3,585, 3,000, 3,200   refused   the partner region wraps into beat 0, the lead's first
====================  ========  =====================================================

Accumulators and fetch
~~~~~~~~~~~~~~~~~~~~~~

Each bank holds 256 words. Window index ``k`` is kept in bank ``k & 1`` at
address ``k >> 1``, as in the base, so a 512-bin window fills both banks
of a lane. A component still changes by at most 32,768 a frame whatever
``W`` is, so 32,768 frames cannot overflow at ``W = 512`` either.

The fetch follows the base's timing in active edges. At ``W = 512`` the
full flag is cleared at ``t0 + 528`` and the fetch is busy through
``t0 + 536``, so a fetch takes 537 active edges.

Throughput
~~~~~~~~~~

Each lane updates one bin matrix a cycle, so a 512-bin window takes 512
cycles. With frames back to back a frame takes 512 cycles, and every
second frame is averaged, as in the base. A kept frame then comes every
1,024 cycles, and the 537 cycles of its fetch end well before the next
kept frame is decided. The workload figure
``bench_frame_interval_cycles`` must be at most 1,024.

Widths
~~~~~~

These widths grow with the frame and the window. Every other width,
``KEPT``, ``OFFERED`` and the 48-bit sums among them, is the base's.

==========================================  =====================  =====================
value                                       base                   derivative
==========================================  =====================  =====================
beat ``j`` and the frame's beat count       0 to 127, 7 bits       0 to 511, 9 bits
bin (``s``, ``off[l]``, ``partner_bin``)    10 bits                12 bits
window length ``W``                         8 bits                 10 bits
window index ``k``                          0 to 127, 7 bits       0 to 511, 9 bits
capture SRAM address                        6 bits                 8 bits
accumulator address ``k >> 1``              6 bits                 8 bits
``lead_count``                              at most 17, 5 bits     at most 65, 7 bits
``partner_count`` before its check          at most 145, 8 bits    at most 577, 10 bits
fetch edge count, to ``W + 24``             at most 152, 8 bits    at most 536, 10 bits
unwrapped phase ``u_k``                     24 bits                26 bits
``k * u_k``                                 30 bits                34 bits
==========================================  =====================  =====================

Because ``p_0`` and every ``delta`` lie in -32,768 to 32,767, ``u_k`` lies
in ``-2^15 * (k + 1)`` to ``(2^15 - 1) * (k + 1)``, which at ``k = 511`` is
``-2^24`` to ``2^24 - 512``. That needs 25 bits, and ``u_k`` is held at 26,
one bit above the need as in the base (24 bits for ``2^22``). No unwrap can
wrap. Note that every CORDIC phase is even, because ``z_0`` is even and
an even number of the angles ``A_i`` (ten) are odd, so the positive side
ends at ``2^24 - 1,024`` in practice.

The derivative's unwrap test case reaches both ends with a determinant
phase that steps by nearly half a turn a bin across a 512-bin window:

- Falling, ``p_0`` is -32,768 and every ``delta`` is -32,768, so ``u_511``
  is ``-2^24`` (-16,777,216).
- Rising, ``p_0`` is 32,686 and every ``delta`` lies in 32,758 to 32,766,
  so ``u_511`` is 16,775,774, 418 below the even bound. Its leads have
  parts of at most 127, and the greatest phase below half a turn that such
  a lead gives is 32,686.

Sums at 512 bins
~~~~~~~~~~~~~~~~

Each sum is a signed 48-bit number, so it is exact while its magnitude
stays below ``2^47``. From the widths above, with 512 terms:

==============  ==============================  ===========  ===============================
sum             term                            bound        tighter bound
==============  ==============================  ===========  ===============================
``SUM_PHASE``   ``|u_k| <= 2^24``               ``2^33``     ``2^15 * 512 * 513 / 2``,
                                                             about ``2^32.0``
``SUM_SLOPE``   ``k * |u_k| <= 511 * 2^24``     ``2^42``     ``2^15 * 511 * 512 * 513 / 3``,
                                                             about ``2^40.4``
``SUM_MAG``     ``mag << e < 2^16 * 2^20``      ``2^45``     about ``2^42.8``
``SUM_TRACE``   ``Re(T)^2 + Im(T)^2 <= 2^37``   ``2^46``     ``2^46``, reached
==============  ==============================  ===========  ===============================

Every bound lies below ``2^47``, so all four sums are exact at
``W = 512``. The first three bounds are loose:

- ``SUM_PHASE`` and ``SUM_SLOPE`` take the largest ``|u_k|`` for every
  term, while ``|u_k|`` grows with ``k``. Summing ``2^15 * (k + 1)`` and
  ``k * 2^15 * (k + 1)`` gives the tighter bounds, about one and 1.6 bits
  lower. The unwrap case's falling window reaches them exactly, with
  ``SUM_PHASE`` at -4,303,355,904 and ``SUM_SLOPE`` at -1,466,009,911,296.
  Its rising window gives 4,302,978,954 and 1,465,883,265,556, within
  0.006% of the positive bounds ``(2^15 - 1) * 512 * 513 / 2`` and
  ``(2^15 - 1) * 511 * 512 * 513 / 3``.
- ``SUM_MAG`` takes the largest ``mag`` and the largest ``e`` at once,
  which no determinant gives. ``mag << e`` is about
  ``1.6468 / 8 = 0.206`` of ``|D|``, and
  ``|D| <= |a||d| + |b||c| <= 2 * (2^17 * sqrt(2))^2 = 2^36``, so a term
  stays below about ``2^33.8`` and the sum below about ``2^42.8``, two
  bits under the bound.

``SUM_TRACE`` reaches its bound. When every component saturates at
-131,072, ``Re(T) = Im(T) = -262,144`` and each term is ``2^37``, so 512
terms give ``2^46``, one bit below the limit. The unwrap case's third
window reaches it: its lead bins hold ``(-128, -128)`` and its partner bins
``(127 - 128j, 127 - 128j)``, so every entry of a frame's matrix is
``-16,256 - 16,384j``, and nine kept frames at a shift of 0 clip all eight
components of ``a`` and ``d``. The base's case does the same over 128 bins.

Build
~~~~~

The derivative is built from the base's RTL. Its top is the base's top
with the size parameters ``FRAME_BINS`` = 4,096 and ``WINDOW_MAX`` = 512
and the define ``CDE_4K``, which names the top module ``primula_cde_4k``
and the SRAM master fakeram7_256x256. Every width, region size and start
bound above follows from the two parameters. Every instance path below
the top is the base's, so the constraints and the project's scripts apply
unchanged. Without the define and at the default parameters the base
must elaborate to its released netlist. ``LAYOUT=4k`` builds the
derivative with its own netlist, synthesized at 1.0 GHz, its own folders
and its own sign-off configuration, ``primula_cde_4k``. Its test cases
come from the reference model run at the derivative's sizes.
