=================================================
Run L12: the lane with a tree of small buffers
=================================================

Source: commit 6b581a8, ``make lane-abstract`` on this checkout's build (eight threads),
2026-12-22 20:31 to 21:04, then ``signoff run signoff/pfb_lane.toml`` into a folder of its
own (no ``--record``, no ``--release``). The clock tree builder took ``BUFx4f`` and ``BUFx6f``
in clusters of up to 30 sinks (study P1, variant v7); nothing else of the lane changed from
L11.

Sign-off::

    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 60.352 ps (at most 60), u_filter.g_part[2].reduced_q[75]$_DFF_P_/CLK; 3 of 4737 pins over
            fail slew/shift/TT: the same pins
    FAIL  record       14 of 16 items passed
            fail cell_area_um2: 6287.1, recorded as 6441.8 (within 129)
            fail power_mw: 23.379, recorded as 27.216 (within 0.544)
    SIGNOFF FAIL pfb_lane (not signed off): 26 passed; failed: clocks, record

The record items failed on the change that the run was made for. Figures against L11::

    figure                    L11        L12
    power_mw                  27.216     23.379
    clock_power_mw            -          2.188
    setup slack SS (ps)       +12.6      +23.9
    hold slack SS/TT/FF (ps)  +38.7 / +22.9 / +10.0    +26.8 / +20.5 / +11.0
    cell area (um2)           6,441.8    6,287.1
    clock skew (ps)           -          27.5
    clock slew (ps)           -          60.352 (TT)
    IR drop                   0.40%      0.26%

The lane's own clock report on the routed lane, insertion mean against L6's targets (ps)::

    corner   clk_core          clk_half
    SS       164.4 (175.3)     190.2 (196.7)
    TT       117.4 (140.4)     144.2 (155.8)
    FF        91.2 (120.4)     117.6 (132.5)

At TT and FF ``clk_core`` missed the 15 ps tolerance around L6's figures, which the BUFx24 tree
had given. The views' own insertion (``pfb_lane_*_insertion.tcl``: 167.14 / 185.94,
122.63 / 141.34 and 97.82 / 115.88 ps) are the targets from commit 24fb645 on.

Outcome: commit 24fb645 takes clusters of up to 24 sinks for the clock edge (study P1,
variant v9).
