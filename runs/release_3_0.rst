Release 3.0: the 1.1 GHz speed grade
====================================

Release 2.0 signs off at 1.0 GHz with +39.5 ps of setup at SS, set by the
tap port inputs, and the block had never been closed faster. Release 3.0
is the next base-layer revision: one layout on 2.0's outline, pins, pin
order, stacks, grid, decap fill and spare rule, signed off at the
requirements' 1.0 GHz and at 1.1 GHz (``core_clk`` at 909 ps, tap budget
591 ps outside the block). The RTL, the testbench and the function at the
ports are 2.0's.

The figures below come from the layout that the flow builds at commit
``664182f`` and from its sign-off runs with ``--record`` at both grades,
unless a row says otherwise. The 2.0 figures are those of
``runs/release_2_0.rst``.

The change
----------

======================================  ==========================================================
part                                    change
======================================  ==========================================================
``func.sdc``, ``ports.sdc``             the ``core_clk`` period and the tap budget come from
                                        ``CDE_CORE_PERIOD`` and ``CDE_TAP_DELAY`` (ps), with no
                                        default; shift and capture keep 4,000 and 650 ps
``constraints/crossings.sdc``           the crossing bounds at one ``core_clk`` period of the
                                        grade; the two scan links between the APB segment and
                                        ``core_clk`` flops bounded like the crossings
``signoff/``                            ``primula_cde_1g1.toml`` with the locked 1.1 GHz limits and
                                        ``design_1g1.json``; the part both grades share in
                                        ``primula_cde_layout.toml``; each grade's ``func`` mode sets
                                        the two variables
``Makefile``, ``eco/eco.mk``            synthesis, every flow stage and the ECO stage run at the
                                        faster grade, and a stage reruns when the grade changes;
                                        ``make signoff`` runs both grades, and the freeze check,
                                        the views check and both long workload runs at each
``flow/views.tcl``                      one constraints view a grade
``design.json``, ``design_1g1.json``    the ``registers`` run also counts each SRAM's clock edges
                                        without an access (at most 100)
``scripts/timing_budget.tcl``           the grade's timing budget by class (``make timing-budget``)
======================================  ==========================================================

No RTL, floorplan, tree or repair setting changed. The budget justified
no RTL change, and the repair at 909 ps closed every class.

Budget at 909 ps, 2.0 and 3.0
-----------------------------

``make timing-budget`` on the routed databases with the sign-off
parasitics at SS (``runs/timing_budget_1g1.rst`` for the method and the
2.0 causes). The worst SRAM read, write and gate enable are timed on their
own, the others are the worst path into each endpoint of the class.
Slacks in ps; the count is of endpoints under 91 ps.

===========================  =====  =======  =======  =====  ======  ===================================
class                        2.0    2.0      2.0      3.0    3.0     cause of 3.0's worst path
\                            count  worst    TNS      count  worst
===========================  =====  =======  =======  =====  ======  ===================================
tap port inputs              258    +1.8     0        258    +25.5   hold cells, 142 of 199 ps
freeze port                  1      +18.0    0        1      +34.8   hold cells, 140 of 198 ps
fit                          682    -47.5    -1793.0  269    +35.7   fanout (16) and depth (19)
lane product and accumulate  843    -23.7    -549.0   321    +41.5   logic depth (11)
control                      12     +33.8    0        1      +84.6   logic depth (16)
fetch                        3      +44.2    0        0      +100.0  clock arrival at a gate
SRAM read                    10     +9.0     0        n/a    +75.4   SRAM access, 15 levels of add
SRAM gate enable             0      +121.3   0        0      +149.8  clock arrival at the gate
SRAM write                   0      +148.1   0        0      +188.5  clock arrival at the SRAM
``tap_req`` output           0      +132.4   0        0      +95.2   clock arrival
freeze stage 3               0      +180.8   0        0      +158.1  clock arrival at a gate
lead broadcast               0      +250.5   0        0      +251.4  clock arrival at a gate
===========================  =====  =======  =======  =====  ======  ===================================

The project's timer reads the worst tap port path 2.9 ps better than the
sign-off command (+25.5 against +22.6 ps on ``tap_data[207]``), on the
same parasitics. ``make check-freeze`` at 909 ps gives the stages on
their own: the port register +34.8 ps (2.0: +18.0), the freeze copies
+448.6, the stage 3 enables and data, clock-gate enables and SRAM enables
all above +150 ps, with no exception on these paths.

Planned against measured
------------------------

==========================================  ===========================  ============  ====================
measure                                     planned gain                 measured      class, 2.0 to 3.0
==========================================  ===========================  ============  ====================
repair at 909 ps with LVT and SLVT, fit     60 to 100 ps                 83.2 ps       -47.5 to +35.7
the same, lanes                             40 to 60 ps                  65.2 ps       -23.7 to +41.5
the same, SRAM read adder                   20 to 30 ps                  66.4 ps       +9.0 to +75.4
tap ports: repair at 909 ps, hold cells,    5 to 15 ps                   23.7 ps       +1.8 to +25.5
registers in their 30 ps window
freeze port, as the tap ports               as the tap ports             16.8 ps       +18.0 to +34.8
scan links bounded as crossings             the two links pass           +545.2 ps     -484.2 to +545.2
register after ``rd_out``                   not planned, not taken       none          synthesis +99.9 um2
==========================================  ===========================  ============  ====================

The repair took 2,569 SLVT cells (4.5% of 57,229; 2.0: 2,117, 3.7%) and
11,872 LVT cells (2.0: 8,401). No class needed more. The tap ports gained
more than planned because their worst now carry 2 or 3 hold cells where
2.0's carried 3 (142 ps at SS on the worst, 2.0: 169 ps), on a tree whose register
mean is 4.8 ps earlier. We did not move the port registers in their
window or change the hold cell set, so the gain is that of the new tree
and repair, not of a measure of its own. No stage's logic is above about
620 ps at SS on 3.0 but the SRAM read path, whose 240 ps derated access
and 15 levels of add still leave +75.4 ps, so no register was added and
the bank spacing stays 3.

Passes
------

======  ==========================================================  ======  ======  ======  ============
pass    what changed                                                setup   hold    power   verdict
======  ==========================================================  ======  ======  ======  ============
first   the flow and synthesis at 909 ps                            n/a     n/a     n/a     stage failed
second  the stages' period report waits for the mode to be set      n/a     n/a     n/a     ERROR
third   the link query in the constraints; same layout              +22.6   +11.7   43.205  FAIL
fourth  a reason beside each scan-link exception; same layout       +22.6   +11.7   43.205  PASS
======  ==========================================================  ======  ======  ======  ============

Slacks in ps at 1.1 GHz, setup at SS and hold at FF, power in mW at TT at
909 ps. The second and third passes ran the timing, power and IR checks
of the 1.1 GHz configuration alone. The first stopped at the routed
repair, whose period report asked for the clock before the session's mode
was set. In the second, the sign-off timer stopped on the constraints: the link query used an instance property
(``is_sequential``) that the layout tool knows and plain OpenSTA does not.
In the third, only the exceptions check failed, on the two exceptions
that the loop over the links makes without a reason beside them. The
layout database was byte for byte the same in the second, third and
fourth passes (``c609e77e``, sha256), since only comments and a query that
finds the same two links changed. The fourth pass is ``make signoff`` with
``--record`` at both grades: ``SIGNOFF PASS`` for ``primula_cde`` and for
``primula_cde_1g1``, 28 passed each, and every project check at both
grades.

2.0 against 3.0
---------------

==============================  ==================  ==================  ==================
figure                          2.0 at 1.0 GHz      3.0 at 1.0 GHz      3.0 at 1.1 GHz
==============================  ==================  ==================  ==================
setup, func SS (sign-off)       +39.5 ps            +54.6 ps            +22.6 ps
hold, FF (sign-off)             +7.5 ps             +11.7 ps            +11.7 ps
shift mode, setup SS            +991.7 ps           +992.1 ps           +992.1 ps
scan capture at SS (own)        +991.7 / +25.0 ps   +992.1 / +36.2 ps   same check
scan capture at FF (own)        +994.3 / +7.5 ps    +994.9 / +11.7 ps   same check
freeze and broadcast (own)      +50.0 ps, 3 stages  +66.8 ps, 3 stages  +34.8 ps, 3 stages
port register skew              15.5 ps             14.5 ps             14.5 ps
static drop VDD, VSS            1.52%, 1.33%        1.25%, 1.25%        1.37%, 1.37%
power, workload at TT           41.2 mW             41.3 mW             43.2 mW
SLVT share                      3.7%                4.5%                4.5%
SRAM lead, SS (own report)      47.0 to 74.4 ps     44.8 to 65.7 ps     same layout
SRAM lead, FF (own report)      25.6 to 45.6 ps     30.5 to 42.3 ps     same layout
hold buffers                    2,299, 174.1 um2    1,667, 126.8 um2    same layout
synthesized cells (sign-off)    49,660              50,093              50,093
placed cells (sign-off)         57,110              57,229              57,229
standard-cell area              8,911.6 um2         8,968.9 um2         8,968.9 um2
utilization, floorplan / final  54.0% / 55.5%       54.3% / 55.7%       same layout
DRC windows judged, no marker   247 of 435          251 of 435          same draws
==============================  ==================  ==================  ==================

Causes of the figures that moved:

- Setup at 1.0 GHz. The worst path is still a tap port input
  (``tap_data[207]``), which has 32 ps more at 1.0 GHz than at 1.1 GHz:
  the period is 91 ps longer and the budget outside 59 ps longer. It rose
  from +39.5 ps because the repair at 909 ps left fewer hold cells on the
  tap inputs (next cause) and sped up every other class.
- Hold. 632 fewer hold buffers (``make hold-classes``): 534 within a unit
  (2.0: 1,062), 34 on SRAM inputs (151), 15 across units (35), while the
  tap ports took 442 (402) and the shift paths 565 (562). The tree of 3.0
  has 677 clock nets (2.0: 693) and spreads the registers over 46.8 ps at
  SS (49.3). We did not trace the fall within the units path by path. The
  worst hold path is now a scan link inside lane 2, +11.7 ps.
- Freeze. The port register, like the tap ports, gained from its hold
  cells (+18.0 to +34.8 ps at 909 ps). At 1.0 GHz it reads 32 ps more.
- Static drop. The worst VDD node moved from the south-west core corner
  to a second-level clock buffer (``clkbuf_2_1__f_core_clk``), and the VSS
  node is a slew buffer beside the tap port band, 8.75 mV each at 1.0 GHz.
  At 1.1 GHz the same nodes carry 10% more current.
- Power. At 1.0 GHz the groups of ``make power-budget`` moved by under
  0.1 mW each: combinational logic +0.06, top-level buffers +0.08, hold
  buffers -0.05, clock tree -0.01, leakage +0.01 (the faster cells). At
  1.1 GHz every switching group scales with the clock: the SRAM clock pins
  take 7.96 mW, the registers 5.08 and the combinational logic 5.01, for
  43.2 mW against the plan's 43.2.
- SRAM lead. The tree stage aims at 50 ps as before, and all eight SRAMs
  lie within 44.8 to 65.7 ps; three SRAMs now hang on branch buffers,
  where 2.0 needed six.
- Synthesis at 909 ps grew by 99.9 um2 and 433 cells (19,707.6 um2 with
  the SRAMs), within the 380 um2 that the outline's 54 +/- 1% leaves;
  the floorplan starts at 54.3%.

Worst paths at 1.1 GHz
----------------------

``make worst-paths`` at SS and FF with the sign-off parasitics:

====  =======  =============  ==========================================  ==============
rank  slack    class          startpoint, endpoint                        limited by
====  =======  =============  ==========================================  ==============
1     +25.5    tap port       ``tap_data[207]``, its port register        hold buffers
2     +27.2    tap port       ``tap_data[128]``, its port register        hold buffers
3     +27.5    tap port       ``tap_data[183]``, its port register        hold buffers
SRAM  +75.4    SRAM read      lane 0 bank 0 ``rd_out[193]``, ``acc_q``    SRAM access
SRAM  +188.5   SRAM write     ``u_fit.fit_bin_q[5]``, lane 0 bank 0       SRAM setup
hold  +11.7    shift path     lane 2 ``product_index_q[0]``, a scan link  short path
====  =======  =============  ==========================================  ==============

The tap ports set the grade. Their time is the period less 591 ps outside,
the hold cells that the zero minimum input delay needs at FF (two or
three, 140 ps or more at SS), the port buffer, the register's setup and
the 30 ps uncertainty. What we would try next: hold cells with a lower SS
to FF delay ratio (the HB cells take about twice their FF delay at SS),
and the port registers clocked earlier within their 30 ps window, which
removes hold delay at FF worth about twice as much at SS as the setup it
costs. Next come the fit's determinant tree (+35.7 ps) and the lanes'
product trees (+41.5 ps), which have SLVT headroom (4.5% against 35%).

Function and release bars
-------------------------

Both sign-off runs pass the ten testbench runs on the RTL and on the
synthesized and routed netlists, at 1.0 ns and at 0.909 ns. Coverage is
100% of lines and 97.8% of branches. The design testbench alone catches
30 of 30 mutants over all modules (2.0: 29 of 30) and 19 of 20 in control
logic: the ``registers`` run now also counts each SRAM's clock edges
without an access, at most 100, so the SRAM gate mutant that only the own
testbench caught in 2.0 now fails a run that the release bars count. A
checker bound into ``cde_sram`` was tried first; the sign-off design
check refuses a testbench that reaches inside the design, and the
mutants are simulated on a flattened netlist without ``cde_sram``. The
control survivor is the fetch's lead-stream word count, as in every
release. Both long workload runs pass at each grade's period, bit exact.
``tb/pending`` is empty.

DRC and the ECO stage
---------------------

The default draw of the sign-off runs and eight seeded draws (``signoff
run signoff/primula_cde.toml --only drc --seed N`` for 33, 65, 28, 11,
54, 24, 41 and 30, each with its own ``--out``) each drew 87 windows of
the 3.0 layout and passed with no marker. ``scripts/drc_windows.py``
placed them (``runs/drc_windows_3_0.csv``): 251 of the 435 windows are
judged, 244 with certainty, and 184 were drawn by none. The map is the
one that the ECO stage now reads. ``make eco-dry`` on the 3.0 database
passed: 0 nets rerouted, the spliced DEF equal to the flow's, 45 of 45
spare groups whole.

Not checked
-----------

- 184 DRC windows of the 3.0 layout, among them those over the SRAMs,
  were drawn by no draw.
- The SRAM figures, the power and the static drop rest on the SRAM's
  single typical view; the decap cells' leakage is not in the power.
- Plain OpenSTA on the 3.0 views was run for the constraints alone, not
  for slack (``doc/integration.rst``).
- The fall of the hold buffers within the units was not traced path by
  path.
- The locked testbench rounds its half period to 1 ps, so its runs at
  the 1.1 GHz grade, the workload that gives the power among them, clock
  at 0.910 ns; the sign-off command notes this and times at 0.909 ns.
