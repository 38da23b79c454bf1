Runs
====

Each row is one run of the flow or of sign-off that decided something. A
record of each is in this folder. Slacks are at SS for setup and FF for
hold, in ps. Area is the standard-cell area without the SRAMs.

===============================  ==========  ===============  ======  ====  ======  ========  =====  ==========
run                              netlist     stage reached    WNS     TNS   hold    overflow  DRC    area (um2)
===============================  ==========  ===============  ======  ====  ======  ========  =====  ==========
``synth_lanes.rst``              49,620      synthesis        -119    n/a   n/a     n/a       n/a    7,467
``synth_fit_timing.rst``         50,655      synthesis        -110    n/a   n/a     n/a       n/a    6,906
``place_first.rst``              50,655      placement        +43.8   0     n/a     0         n/a    about 7,700
``full_first.rst``               49,620      sign-off         +52.3   0     +7.9    0         1,192  9,081
``full_second.rst``              49,620      sign-off         +47.5   0     +8.7    0         73     9,182
``full_third.rst``               49,620      sign-off         +53.4   0     +6.8    85        0      9,133
``full_fourth.rst``              49,620      sign-off         +38.7   0     +9.9    23        0      8,844
``release_1_1.rst``              49,620      sign-off         +44.1   0     +11.4   16        0      8,925
``release_1_2.rst``              49,794      sign-off         +30.8   0     +11.4   n/a       0      8,925
``release_2_0.rst``, first       49,660      sign-off         +40.3   0     +10.1   11        0      8,887
``release_2_0.rst``              49,660      sign-off         +39.5   0     +7.5    15        0      8,912
``timing_budget_1g1.rst``        49,660      2.0 at 909 ps    -47.5   n/a   +7.5    15        0      8,912
``release_3_0.rst``, third       50,093      1.1 GHz timing   +22.6   0     +11.7   3         n/a    8,969
``release_3_0.rst``, 1.0 GHz     50,093      sign-off         +54.6   0     +11.7   3         0      8,969
``release_3_0.rst``, 1.1 GHz     50,093      sign-off         +22.6   0     +11.7   3         0      8,969
``release_4_0.rst``, compact     50,093      sign-off         +49.8   0     +11.1   11        0      8,989
``derivative_first_pass``, 1     50,384      sign-off         +24.2   0     +12.7   0         0      9,048
``derivative_first_pass``, 2     50,384      sign-off         +25.8   0     +12.8   4         0      9,063
``derivative_first_pass``, 3     50,384      sign-off         +24.7   0     +12.4   3         0      9,091
``derivative_first_pass``, 4     50,384      sign-off         +28.5   0     +12.6   0         0      9,035
``release_5_0.rst``, 4k          50,384      sign-off         +28.5   0     +12.6   0         0      9,035
``release_5_0.rst``, standard    50,093      release run      +22.6   0     +11.7   3         0      8,969
``release_5_0.rst``, compact     50,093      release run      +49.3   0     +9.3    19        0      8,989
``release_5_1.rst``, 4k          50,384      sign-off         +28.5   0     +12.6   0         0      9,035
``release_5_1.rst``, standard    50,093      release run      +22.6   0     +11.7   3         0      8,969
``release_5_1.rst``, compact     50,093      release run      +49.3   0     +9.3    19        0      8,989
``release_5_1.rst``, 4k rel.     50,384      release run      +28.5   0     +12.6   0         0      9,035
``release_5_2.rst``, standard    50,222      sign-off         +16.9   0     +12.2   8         0      8,997
``release_5_2.rst``, compact 1   50,222      sign-off         +31.7   0     +11.9   27        0      9,046
``release_5_2.rst``, compact 2   50,222      sign-off         +40.2   0     +9.0    17        0      9,000
``release_5_2.rst``, 4k 1        50,612      crossings fail   +27.2   0     +10.4   3         0      9,083
``release_5_2.rst``, 4k 2        50,612      views fail       +25.3   0     +12.3   n/a       0      9,051
``release_5_2.rst``, 4k 3        50,612      sign-off         +16.7   0     +11.9   1         0      9,051
``release_5_2.rst``, release     50,222      release run      +16.9   0     +9.0    17        0      9,000
``release_5_2.rst``, 4k rel.     50,612      release run      +16.7   0     +11.9   1         0      9,051
``release_5_3.rst``, standard    50,362      sign-off         +41.0   0     +11.0   8         0      8,999
``release_5_3.rst``, compact     50,362      sign-off         +28.0   0     +9.9    25        0      9,002
``release_5_3.rst``, 4k          50,351      sign-off         +25.0   0     +12.2   0         0      9,051
``release_5_3.rst``, release     50,362      release run      +28.0   0     +9.9    25        0      9,002
``release_5_3.rst``, 4k rel.     50,351      release run      +25.0   0     +12.2   0         0      9,051
===============================  ==========  ===============  ======  ====  ======  ========  =====  ==========

The 1.1 area includes the 644 spare cells (80.5 um2); decap and FILLER
cells are not counted. 1.2 is the metal-only change on the 1.1 layout:
its netlist count is the sign-off count of the 1.2 synthesis, its cells
are those of 1.1, and its patch was routed in a scratch session with no
global-route overflow figure.

Synthesis slacks are the synthesis tool's own, with ideal clocks and wires
estimated by fanout before any repair. Placement slack is with ideal
clocks. Sign-off slacks are the sign-off command's, with extracted
parasitics and 5% OCV. Overflow is the global router's last figure, in
tracks, before detailed routing. ``runs/signoff.csv`` holds the figures of the last
sign-off run of each configuration, written by its ``--record`` option. The
budget row times release 2.0's routed layout at 1.1 GHz with its sign-off
parasitics, before any change. From release 3.0 one layout is signed off at
1.0 GHz and at 1.1 GHz; the third pass of 3.0 ran the 1.1 GHz timing checks
alone and failed only on two exceptions without a written reason. From
release 4.0 the same netlist is also laid out on the compact outline and
signed off at 1.0 GHz; its first floorplan closed, and its row is the
sign-off run with ``--record``.
From release 5.0 the 4,096-point derivative has its own netlist and
outline; the rows of ``derivative_first_pass.rst`` are its four full
passes, the fourth signed off with ``--record``, and its DRC column is the
default draw of 126 of its 630 windows. The rows of ``release_5_0.rst``
are the derivative's closing run with ``--record`` and the release run of
a clean checkout with ``--release``, whose standard row gives the worse
setup of its two grades (1.1 GHz) and whose layouts are those of 3.0 and
4.0 byte for byte. The rows of ``release_5_1.rst`` are the derivative's
``--record`` run with its new bench and the release run of 5.1, on 5.0's
netlists and layouts byte for byte. The rows of ``release_5_2.rst`` are the
sign-off runs with ``--record`` on the new netlists and layouts: the
standard row gives the worse setup of its two grades (1.1 GHz), the
compact's first layout, with pin bands at 40%, passed but went over the
global-route budget and was laid out again at 35%, and the derivative's
first two layouts failed on the scan stitch (the crossings check, then the
timing views and the freeze check). The derivative's second overflow was
not kept. The two release rows are the release run of a clean checkout:
the base's row gives the worse setup of its three configurations (1.1
GHz), the worse hold (compact) and the compact's overflow and area.

The rows of ``release_5_3.rst`` are the sign-off runs with ``--record`` on
the new netlists and layouts of 5.3; the standard row gives the worse
setup of its two grades (1.1 GHz). Its two release rows are the release
run of a clean checkout, on the same databases byte for byte; the base's
row gives the worst setup and hold of its three configurations (both on
the compact layout) and the compact's overflow and area.
