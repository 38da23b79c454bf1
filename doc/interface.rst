PRIMULA-CDE interface
=====================

This note gives what is seen at the ports and registers of ``primula_cde``,
fully enough to verify from. The function behind it is in
:doc:`specification`.

Ports
-----

=====================  ====  =========  ==============================================
port                   dir   clock      function
=====================  ====  =========  ==============================================
``core_clk``           in               1.0 GHz core clock
``core_rst_n``         in    async      core reset, active low
``apb_clk``            in               250 MHz APB clock, asynchronous to ``core_clk``
``apb_rst_n``          in    async      APB reset, active low
``tap_data[255:0]``    in    core_clk   eight bins a beat, bin ``b`` in bits ``32b+31:32b``
``tap_valid``          in    core_clk   beat valid
``tap_sof``            in    core_clk   first beat of a frame, with ``tap_valid``
``tap_req``            out   core_clk   asks the equalizer to drive the tap
``freeze``             in    core_clk   holds averaging while high (three-edge latency)
``apb_paddr[11:0]``    in    apb_clk    byte address, bits 1:0 ignored
``apb_psel``           in    apb_clk
``apb_penable``        in    apb_clk
``apb_pwrite``         in    apb_clk
``apb_pwdata[31:0]``   in    apb_clk
``apb_pstrb[3:0]``     in    apb_clk    byte enables of a write
``apb_pprot[2:0]``     in    apb_clk    not used
``apb_prdata[31:0]``   out   apb_clk
``apb_pready``         out   apb_clk
``apb_pslverr``        out   apb_clk
``irq``                out   apb_clk    run done, level, cleared by ``IRQ``
``scan_mode``          in    static     test mode, 0 in operation
``scan_en``            in    core_clk   scan shift enable, 0 in operation
``scan_in[15:0]``      in    core_clk   scan chain inputs
``scan_out[15:0]``     out   core_clk   scan chain outputs
=====================  ====  =========  ==============================================

Equalizer tap
~~~~~~~~~~~~~

``tap_req`` rises at the edge after the sequencer enters the capture phase
and falls after the edge at which the ``N``-th frame is kept. It is low at
every other time, including throughout a core reset. The equalizer starts
driving at a frame boundary while ``tap_req`` is high, and completes every
frame it has begun. Tap inputs are ignored outside the capture phase.

``freeze`` may change at any edge. A hold begins at the third edge after
``freeze`` is first sampled high and ends at the third edge after it is
first sampled low (see the specification, section Freeze).

APB
---

The slave is APB4 with 32-bit data. Every access other than ``IRQ`` inserts
3 or 4 wait states at the rated clocks while the request crosses into the
``core_clk`` domain and back. ``IRQ`` is served in the ``apb_clk`` domain
and ends with one wait state. Accesses close to a reset of either domain
can wait longer (see Resets and first accesses). Accesses are performed one
at a time in bus order.

``apb_pslverr`` is asserted, and a write has no effect, when:

- the address is not in the register map (including a lane at or above
  ``NUM_LANES``)
- a write to ``WINDOW``, ``FRAMES``, ``SHIFT`` or an ``OFFSET`` register, or
  a write of ``CTRL.START``, arrives while ``STATUS.BUSY`` is set
- the core is in reset (an access to ``IRQ`` is still served)

A write to a read-only register is ignored and ends without an error. A
read of ``CTRL`` returns zero. Byte lanes whose ``apb_pstrb`` bit is low
are not written. A start needs ``apb_pstrb[0]`` and bit 0 set, and any
other write to ``CTRL`` is ignored without an error, even while busy. A
configuration write while busy ends with ``apb_pslverr`` whatever its
strobes. Clearing ``IRQ.PENDING`` also needs ``apb_pstrb[0]``.

``STATUS.REFUSED`` is cleared by the next accepted start. Between an
accepted start and the capture phase, ``STATUS`` reads ``BUSY`` with phase
0, and ``KEPT`` and ``OFFERED`` read zero.

Registers
---------

=======  ============  ====  ================================================
offset   register      type  fields
=======  ============  ====  ================================================
0x000    ``ID``        RO    31:8 ``0x434445``, 7:4 version (2), 3:0 ``NUM_LANES``
0x004    ``CTRL``      WO    0 ``START``: write 1 to start a run
0x008    ``STATUS``    RO    0 ``BUSY``, 1 ``DONE``, 2 ``REFUSED``, 5:4 phase, 8 + l ``SATURATED`` (10:8 with three lanes, 11:8 with four)
0x00C    ``IRQ``       W1C   0 ``PENDING``: the value of ``irq``, write 1 to clear
0x010    ``WINDOW``    RW    9:0 ``START`` (s), 23:16 ``LENGTH`` (W)
0x014    ``FRAMES``    RW    15:0 ``COUNT`` (N), where 0x8000 is 32,768
0x018    ``SHIFT``     RW    4:0 ``AMOUNT`` (sh)
0x020    ``OFFSET0``   RW    9:0 offset of lane 0, in bins
0x024    ``OFFSET1``   RW    lane 1
0x028    ``OFFSET2``   RW    lane 2
0x02C    ``OFFSET3``   RW    lane 3 (only with four lanes)
0x030    ``KEPT``      RO    15:0 frames kept in this run
0x034    ``OFFERED``   RO    31:0 frames begun during the capture phase
=======  ============  ====  ================================================

Every register resets to zero, except ``ID``. ``FRAMES`` bit 16 and above,
and every other bit not listed, read as zero and ignore writes. The phase
field reads 0 (idle), 1 (capture), 2 (drain) or 3 (fit).

``STATUS.SATURATED`` bit ``8 + l`` is set when the fit clips a component of
lane ``l``, that is when ``A >>> sh`` of any of the eight components of any
window index lies outside -131,072 to 131,071. Bits of lanes at or above
``NUM_LANES`` read zero. The bits are cleared by an accepted start, kept by
a refused one, reset to zero, and final while ``DONE`` is set. Release 1.1
reads zero in bits 10:8 and version 1 in ``ID``. Release 1.2 made both
changes by a metal-only ECO built from spare cells, and release 2.0 builds
the same function in its RTL, so firmware sees no difference between 1.2
and 2.0 (see :doc:`integration`).

Results
~~~~~~~

Lane ``l`` has four 48-bit sums at ``0x100 + 0x40*l``. Each sum takes two
words: the low word holds bits 31:0, and the high word holds bits 47:32,
sign-extended to 32 bits.

=======  ==============  ===============================
offset   sum             term for window index ``k``
=======  ==============  ===============================
+0x00    ``SUM_PHASE``   unwrapped phase ``u_k``
+0x08    ``SUM_SLOPE``   ``k * u_k``
+0x10    ``SUM_MAG``     determinant magnitude ``mag_k << e_k``
+0x18    ``SUM_TRACE``   ``Re(T)^2 + Im(T)^2``
=======  ==============  ===============================

The sums are cleared when the fit starts and are final while ``DONE`` is
set. They reset to zero.

Interrupt
---------

``irq`` is a register in the ``apb_clk`` domain. The core toggles a
run-end flag once at the end of every run, and the bridge sets ``irq`` at
each change that it sees through a two-flop synchronizer. Every run that
ends therefore sets ``irq`` once, even when a start accepted one
``core_clk`` cycle later clears ``DONE`` again. ``irq`` is cleared by
writing 1 to ``IRQ.PENDING``, which works during a core reset, by an APB
reset, and when the bridge sees the core enter reset. A core reset also
clears the run-end flag, one ``core_clk`` edge after the core's reset
status that the bridge samples beside it, so that change never sets
``irq``, also when the bridge leaves an APB reset just then. A run end
that passes the bridge's synchronizer before the bridge leaves reset does
not set ``irq``.

Where requests meet
-------------------

======================================  ==========================================================
case                                    outcome
======================================  ==========================================================
start while busy                        ``apb_pslverr``, the run goes on unchanged
configuration write while busy          ``apb_pslverr``, the register keeps its value
start refused by the checks             no error on the bus, ``STATUS.REFUSED`` set, no run
start during a hold                     accepted, the capture phase begins when the hold ends
freeze during an APB access             the access completes, registers are not held
freeze in any run phase                 the phase holds, results are unchanged
``IRQ`` clear and run end at one edge    set wins, ``irq`` stays high
start while ``SATURATED`` is set        an accepted start clears every flag at its edge
refused start                           ``SATURATED`` keeps its value
freeze through the fit phase            no flag is set at a hold edge, and the final flags are those of the same run without freeze
core reset during the fit               the run is aborted and ``SATURATED`` reads zero
run end seen with a core reset          ``irq`` is not set, and stays clear while the core is in reset
two tap frames and one empty SRAM       the frame rule in the specification decides
core reset during an access             ``apb_pslverr``, or, for a request that the core had answered, the reply from before the reset
start accepted right after a run ends   ``irq`` is set for the run that ended, and again when the new run ends
core reset during a run                 the run is aborted, ``tap_req`` falls, registers reset
APB reset during an access              the access is lost, and may or may not have been performed
APB reset during a run                  the run goes on, ``irq`` is cleared
first access after a core reset         ends with ``apb_pslverr`` until the bridge sees the core out of reset, then is performed
first access after an APB reset         is performed once the previous handshake has ended
======================================  ==========================================================

A request that reached the core before a reset of either domain may have
been performed. A read that was performed returns the register as it was
before the reset, and a configuration write while busy still ends with
``apb_pslverr``. The words that one domain holds for the other, the request
in the bridge and the reply in the core, have no reset, so a reset of the
domain that holds them leaves them as they are while the other domain may
still load them. The core acts only on a rising edge of the synchronized
request, and its edge register resets to one, so a request that is still
high when the core leaves reset is never performed. The bridge starts an
access only while its synchronized acknowledge is low and the core is out of
reset, and its acknowledge synchronizer resets to one, so that after an APB
reset it waits for the acknowledge of an earlier request to fall.

Core reset is released 16 ``core_clk`` cycles after ``core_rst_n`` rises
and its synchronizer settles, so every core reset lasts long enough for the
bridge to see it and end a pending access with ``apb_pslverr``.

Resets and first accesses
~~~~~~~~~~~~~~~~~~~~~~~~~

- The core enters reset within three ``core_clk`` edges of ``core_rst_n``
  falling, and stays in reset while it is low. In reset ``tap_req`` is low
  and the tap is ignored.
- The core leaves reset at the 19th ``core_clk`` edge after ``core_rst_n``
  rises (two synchronizer edges, 16 stretch edges and the reset register).
  Every core register still takes its reset value at that edge and runs
  from the 20th.
- The bridge samples the core's reset status at every ``apb_clk`` edge,
  through an APB reset too, and acts on it two edges later. If A1 is the first ``apb_clk`` edge after the
  19th ``core_clk`` edge, an access whose ``apb_penable`` is first sampled
  high at A2 or earlier ends with ``apb_pslverr``, and one sampled at A3 or
  later is performed. These counts hold when ``core_rst_n`` rises at least
  100 ps away from a ``core_clk`` edge and A1 comes at least 100 ps after
  the 19th edge. Closer, the release may be seen one edge later.
- The APB reset is released like the core reset, so the bridge leaves
  reset at the 19th ``apb_clk`` edge after ``apb_rst_n`` rises. From the
  third ``apb_clk`` edge after ``apb_rst_n`` falls until then,
  ``apb_pready`` and ``irq`` are low and no transfer is accepted. An access
  presented earlier waits, and is then handled as one whose
  ``apb_penable`` is first sampled at the next edge. It completes once the
  handshake of any earlier request has ended.

The 4,096-point derivative
--------------------------

``primula_cde_4k`` serves a 4,096-point FFT equalizer (see the
specification, section The 4,096-point derivative). It has the ports, pin
order, clocks, port budgets, register addresses, access rules, results
and interrupt of ``primula_cde``, so every section above holds for it
except in what follows.

Tap
~~~

A frame is 512 beats. ``tap_sof`` is asserted with beat 0, and beat ``j``
carries FFT bins ``8j`` to ``8j+7``. ``tap_req`` and ``freeze`` behave as
in the base. With frames offered back to back, every second frame is
kept, one every 1,024 cycles.

Registers
~~~~~~~~~

The identification, the window and the offsets differ from the base's
map:

================  ============  ====  =====================================================
offset            register      type  fields
================  ============  ====  =====================================================
0x000             ``ID``        RO    31:8 ``0x43444B``, 7:4 version (2), 3:0 ``NUM_LANES``
0x010             ``WINDOW``    RW    11:0 ``START`` (s), 25:16 ``LENGTH`` (W)
0x020 to 0x02C    ``OFFSETn``   RW    11:0 offset of lane ``n``, in bins
================  ============  ====  =====================================================

``ID`` reads ``0x43444B23`` with three lanes, where the base reads
``0x43444523``. Bits 31:8 hold ``CDK`` in ASCII in place of ``CDE``, so
firmware tells the two blocks apart by those bits alone and takes the
frame length, the largest window and the field widths from them. Version
and lane count have the base's meaning.

Bits outside the fields read zero and ignore writes, as in the base.
Every field starts at the base's bit, so a value in the base's range is
written the same way, but bins count modulo 4,096. A ``LENGTH`` from 513
to 1,023 is stored, and a start with it is refused, as with 0.

A start is refused with ``STATUS.REFUSED`` and no error on the bus when
``W`` is 0 or above 512, when the partner bins need more than 191 words,
or when lead and partner bins share a beat modulo 512. The specification,
section How the offsets bound the window, gives the largest window for
given offsets and cases at each bound.

The four sums of a lane keep their addresses and format. At ``W = 512``
none can wrap, and ``SUM_SLOPE`` counts ``k`` up to 511.
