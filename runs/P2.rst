================================================
Study P2: the top's clock tree with SRAM gates
================================================

The top from synthesis to its clock tree stage (``cts``, four threads) in a folder of its
own, against release 1.1's lane views (run L11), 2026-12-22. It checks the clock-gated
skew-line SRAMs in the top's clock structure before a full run. Nothing of it is a sign-off
figure.

First try: ``ICGx1`` (commit 6b581a8)
-------------------------------------

The structure's last check stopped the stage::

    clock trunk: u_skew0/u_skew_ram/u_ram/wclk is driven by u_skew0/u_skew_ram/u_clock_gate/u_cell

since the SRAM's clock pins are clock pins to the database, though signal pins in the LEF.
With the gates allowed as their drivers, the stage ran, and each skew-line SRAM's tap took its
gate alone (``clock_core_sram_K takes 1 sinks``). The balance, which measures through the gate
at the SRAM pins, found them all late, with no pad to take off::

    Clock balance: clock_core_sram_0_y arrival 693.8 ps, target 501.4 ps
    ...
    Clock balance: clock_core_sram_3_y arrival 686.8 ps, target 501.4 ps
    Clock balance: clock_core_sram_8_y arrival 501.5 ps, target 501.4 ps   (profile SRAM, no gate)

The gate drives both clock pins, 50 fF against its 46 fF limit. The own clock report on this
database at SS (placement estimate) gives the new lower bound its failing input::

    -          largest SRAM clock lead                  21.1  <= 35                  PASS
    -          smallest SRAM clock lead               -170.6  >= 0                   FAIL

(the same report also fails the trunk and top-flop figures, since this stage comes before the
trunk offset and the repairs).

Second try: ``ICGx8DC`` (the code of commit 24fb645, clusters of up to 30 sinks)
--------------------------------------------------------------------------------

::

    Clock trunk: 8 SRAM clock gates
    Tree check: every tap reaches all of its sinks
    Clock balance: clock_core_sram_7_y arrival 509.5 ps, target 502.5 ps
    Clock balance: clock_core_sram_6_y arrival 495.4 ps, target 502.5 ps
    Clock balance: clock_core_sram_5_y arrival 497.6 ps, target 502.5 ps
    Clock balance: clock_core_sram_4_y arrival 510.0 ps, target 502.5 ps
    Clock balance: clock_core_sram_3_y arrival 496.3 ps, target 502.5 ps
    Clock balance: clock_core_sram_2_y arrival 498.0 ps, target 502.5 ps
    Clock balance: clock_core_sram_1_y arrival 496.7 ps, target 502.5 ps
    Clock balance: clock_core_sram_0_y arrival 503.8 ps, target 502.5 ps
    Clock balance: clock_core_sram_8_y arrival 503.0 ps, target 502.5 ps

Every SRAM tap within 7.5 ps of its target, under the half pad (12.5 ps) at which the balance
now stops the stage. The region taps came within -5.4 to +6.6 ps of theirs.
