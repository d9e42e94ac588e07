================================================================
Run T20: the top of the power rebuild (release 1.2 not made)
================================================================

Source: commit 24fb645, a clean clone with an empty ``build/`` folder, with lane run L13,
2026-12-22. ``make signoff SIGNOFF_RECORD="--release --record"`` built both levels (the top's
stages 22:04 to 23:17, detailed routing 37 min), and the sign-off command then refused the two
flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make signoff`` ended with status 2 after the own checks. Both levels' sign-off then ran on
the same build with ``--record`` (lane first). The top fails setup and clock slew, so this is no
release: release 1.1 (commit 4960778) stays the current one.

What changed against T19
------------------------

- Each skew-line SRAM takes its clock through a clock gate (``ICGx8DC``) in its wrapper, open on
  a valid word and in reset (specification, "Skew lines"; design review R4-1 to R4-3).
- The lanes' clock trees and the top's tap trees are built from ``BUFx4f`` and ``BUFx6f`` in
  clusters of up to 24 sinks, where the tree builder had taken ``BUFx24`` throughout (study P1).

Sign-off (``--record``)
-----------------------

::

    FAIL  slack        34 of 36 items passed, 155 s
            fail setup/func/SS: -0.11945 ns (at least 0), cfg_out_ready to u_config/cfg_out_data[28]$_SDFFE_PN0P_/D; 171 of 17684 endpoints miss, by 9.989 ns in all
            fail output_setup/func/SS: -0.023542 ns (at least 0), u_reset_ctrl/port_open$_DFF_P_/QN to cfg_in_ready; 2 of 1083 endpoints miss, by 0.0384 ns in all
    PASS  power        5 of 5 items passed, 417 s
    FAIL  clocks       14 of 16 items passed, 431 s
            fail slew/func/TT: 83.466 ps (at most 60), scan_lockup_15_41/CLK; 37 of 7947 pins over
            fail slew/shift/TT: 83.466 ps (at most 60), scan_lockup_15_41/CLK; 37 of 7947 pins over

Every other check passed, DRC and LVS included (DRC 1,625 s), and ``levels`` read L13's run::

    figures: ... cell_area_um2=7083.4 wire_length_um=5.7398e+05 power_mw=267.76 period_ns=1 setup_slack_ns=-0.11945 hold_slack_ns=0.001939 timed_endpoints=37517 exceptions=16 excepted_endpoints=380 max_delays_ns=1.5
    SIGNOFF FAIL pfb_top (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

Hold +20.5 / +9.4 / +1.9 ps at SS / TT / FF in func and +2.6 ps at FF in shift (T19: +0.9 ps
at FF in both); IR drop 0.458% (3.21 mV); clock skew 116.5 ps as the command counts it.
``runs/signoff.csv`` keeps T19's top figures, since this run is not signed off.

Causes, as far as read
----------------------

**Setup from ``cfg_out_ready``.** Every failing path starts at the input ``cfg_out_ready`` and
ends on a ``u_config`` register of the north arm (``clock_core_region_8``). Its first cell is now
a hold buffer ``hold16558`` (``HB4xp67``, 126 ps at SS), on the port's wire ahead of its first
fanout, where T19 had one ``BUFx6f`` (17.5 ps). The buffer is the first of the fast-corner
functional hold session on global routes (``5_1_hold_BC``; the new hold buffers of the three
sessions on global routes number 132 = 33 + 15 + 84, and its name is the 34th). That session
loads only the fast corner, so it cannot see the setup cost at SS, and the flow's own check
after the ECO stage read the miss already (``ECO WC pfb_top_func check setup worst -119.4 ps``).
A probe on the final database at FF in func (the flow's own session setup: the mode's SDC read
after the extraction, one corner loaded) shows why the buffer went in. The port's minimum
budget counts from the reference register ``u_dft/g_frame[1].even_i[2][1]`` (region 3, early
clock arrival 262.3 ps at FF), and the ``u_config`` state registers that ``cfg_out_ready`` reaches
stand on the north arm's tap (region 8) at 312.1 ps, 50 ps later. With ``hold16558`` removed,
hold from the port is met at FF by +7.9 ps (``u_config/state[6]``, then +9.4, +11.4, +13.4 and
+14.6 ps), under the flow's 15 ps hold margin; the repair closed the 7 ps with a delay cell of
44 ps at FF, which is 126 ps at SS, on the port's wire ahead of every path from it, setup-critical
ones included. The removal in the probe left the net's wires to the placement estimate where
the extraction lacks them. Not yet read: why the north arm's registers come 50 ps after the
reference register at FF, where T19's stood closer (this run's clock report: top flops against
the lanes' mean up to +20.6 ps at FF for ``clk_core``).

**Clock slew.** 37 top clock pins have edges up to 83.5 ps at TT. The worst is a scan lockup
latch; with T19's trees (``BUFx24``) no pin was over. The top's tap trees take the lanes'
cluster settings, and the taps of the smaller regions end on small buffers driving long wires.

Figures
-------

Power on the sign-off workload (TT), against T19::

    T19 (release 1.1)    319.77 mW
    T20                  267.76 mW   (-16.3%; target 287.8 mW)
    of which lanes       8 x 23.500 = 188.00 mW (L13), T19 8 x 27.216 = 217.73 mW

The power session without the lanes' figures gives 62.96 mW against T19's 85.24 mW; the eight
skew-line SRAMs drew 28.27 mW against 44.22 mW.

Power by group
--------------

``make power-breakdown-lane`` and ``make power-breakdown-top`` on this build (the script of
commit 0138c00, which adds the clock pins behind each gate), against release 1.1's (L11, T19).
Each total equals its run's sign-off ``power_mw`` to the fourth decimal. The full-traffic
column is a power run on the workload's window of valid input (87% valid)::

    lane, mW at TT        workload   L11       L13   change    full traffic   L11       L13
        clock tree clk_core                        5.928     2.227    -3.701       5.929     2.228
        clock tree clk_half                        0.209     0.088    -0.120       0.209     0.088
        register clock pins                        5.423     5.509    +0.086       5.426     5.512
        register data                              3.914     3.927    +0.012       4.275     4.289
        logic Farrow multipliers                   6.207     6.199    -0.008       6.841     6.833
        logic Farrow window                        1.840     1.838    -0.001       1.954     1.952
        logic rate accumulator                     0.004     0.004    +0.000       0.004     0.004
        logic branch filter                        2.305     2.305    -0.000       2.554     2.554
        logic output gearbox                       0.717     0.737    +0.019       0.787     0.808
        logic configuration                        0.067     0.066    -0.000       0.068     0.068
        logic scan                                 0.326     0.327    +0.002       0.358     0.360
        logic other logic                          0.276     0.272    -0.004       0.290     0.287
        total                                     27.216    23.500    -3.716      28.695    24.982

    top, mW at TT        workload   T19       T20   change    full traffic   T19       T20
        clock trunk clk_core                       0.335     0.333    -0.002       0.335     0.333
        clock taps clk_core                       10.034     4.285    -5.750      10.036     4.285
        clock trunk clk_half                       0.154     0.155    +0.002       0.155     0.157
        clock taps clk_half                        0.480     0.398    -0.083       0.484     0.401
        clock tree clk_adc                         1.550     0.678    -0.871       1.550     0.678
        clock gates                                0.001     0.152    +0.150       0.001     0.204
        register clock pins                        8.973     9.153    +0.181       8.956     9.135
        register data                              4.548     4.601    +0.053       6.128     6.202
        logic ingest                               1.256     1.251    -0.005       1.272     1.266
        logic commutator                           1.596     1.566    -0.030       2.168     2.128
        logic eight-point DFT                      7.144     7.208    +0.064      10.058    10.150
        logic skew lines                           1.479     1.435    -0.044       2.065     2.009
        logic configuration                        0.056     0.054    -0.002       0.021     0.020
        logic correction registers                 0.044     0.051    +0.007       0.045     0.052
        logic clock and reset units                0.021     0.016    -0.005       0.021     0.016
        logic scan                                 0.278     0.273    -0.005       0.366     0.360
        logic other logic                          0.259     0.259    -0.000       0.363     0.362
        SRAM profile                               3.619     3.619    +0.000       3.619     3.619
        SRAM skew lines                           60.218    44.269   -15.948      60.284    54.629
        lane partitions, own sign-off figure     217.727   188.002   -29.726     229.558   199.856
        total                                    319.772   267.758   -52.014     337.485   295.863

The clock trees in the lane and the top's taps (-3.8 and -6.7 mW) and the SRAM gates (-15.9 mW)
make the difference; the flops' clock pins drew slightly more on the slower edges of the small
buffers (+0.09 mW a lane, +0.18 mW at the top). The gates stand in front of 16 of the 17 SRAM
clock pins and of no register::

    Clock gating: 9 clock gates on the functional clocks. Behind a gate stand 0 of 9278 register and latch clock pins, 16 of 17 SRAM clock pins, 0 of 16 lane clock pins.

At full traffic one cycle in eight has no valid word, so the gates save 5.7 mW there against
15.9 mW on the sign-off workload (design review R4-3); the top then draws 295.9 mW against
337.5 mW.

Own checks on T20 (inside ``make signoff``):

- Hold buffers 4.54% of standard-cell area (T19: 4.47%); SLVT 14.7% of cells (17.0%).
- Scan shift: 16 of 16 chains; the four-state run passed (596 cycles, 0 unknown values); the
  exception proof passed.
- Flat timing: setup at SS in func -126.9 ps (174 endpoints, the same ``cfg_out_ready`` paths);
  hold +22.4 / +12.1 / +2.6 ps at SS / TT / FF in func and +24.5 / +12.1 / +2.6 ps in shift
  (T19: +0.9 ps at FF).
- The top's clock report at SS: ``clk_core`` trunk 293.9 to 300.5 ps, lane pins within 6.6 ps;
  misses as in ``signoff/pending`` (``clk_half`` lane pins within 13.7 ps; top flops against
  the lanes' mean -23.8 to +29.4 ps ``clk_core`` and -40.2 to +31.3 ps ``clk_half``). The new
  lower bound on the SRAM lead fails at FF: the profile SRAM, which has no gate, comes 7.4 ps
  after the register tree (at SS its lead is 14.1 to 26.0 ps). Its tap was 5.3 ps past its
  target at the tree stage, within the half pad at which the balance stops, and pads only add
  delay.

Detailed routing
----------------

::

    pass   violations
    0        19,236
    1         3,260
    2         2,222
    3            76
    4 to 6    4, 4, 0

37 min on twelve threads (T19: 17,985 / 3,018 / 1,993 / 37 / 7 / 6 / 6 / 0 in 34 min).

Layout
------

The routed top, as ``make top-final`` draws it (cell outlines with the clock trunks over
them: ``clk_core`` red, ``clk_half`` blue, ``clk_adc`` yellow); the structure is T19's:

.. image:: ../doc/images/pfb_top_T20_routed.png
   :width: 120
