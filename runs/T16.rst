T16: matched halves of the clock trunk, the north arm on a leaf of its own, port hold buffers removed on global routes
=======================================================================================================================

The lane was rebuilt from commit a8fa222 in an empty build folder (its routed netlist and
views as run L8's, see below), and the top from synthesis on its views: placement, then the
clock structure judged three times on placement estimates and once on global routes before
the routed run at commit cb18dd3. Sessions on 4 threads, detailed routing on 12. The
figures before routing come from the flow's own timer in sessions of one corner and one mode
(``make top-judge``, commit 7754d13, or the same script before it was committed); they are
not sign-off figures.

The lane
--------

``make lane-abstract`` took 67 min on this machine (8 threads, with the top's synthesis and
placement beside it for the last 20). Replayed on the lane's placement with the flow of
commits bda5fdd and cb18dd3, the lane's clock tree stage wrote a ``4_1_cts.odb`` byte for byte
the one that the lane's own build wrote (``Clock balance: clk_half 4 buffers, arrival 205.4
ps, target 209.1 ps``), so those commits leave the lane as it was.

The first sign-off run of the rebuilt lane failed one item, and not on the design::

    ERROR mutants      0 of 1 items passed, 50 s
            error run: the bench did not start: prlimit: failed to execute /var/cache/pfb-build/signoff/pfb_lane/mutants/bench0/test=regs.sh: Text file busy

The sign-off command wrote a bench script and started it while a file handle on it was still
open for writing. Run again alone (``--only mutants``, its own ``--out``) the item passed, 2
of 2. This is a fault of the sign-off command that a busy machine can bring out; nothing in
the project works round it. The full sign-off run again, with ``--record`` (run L9)::

    SIGNOFF PASS pfb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and left the lane's figures in ``runs/signoff.csv`` as they were.

The placement, drawn by the flow's placement step (``make top-place``), is
``doc/images/pfb_top_T16_placed.png``: the lane column east, the spine with the skew-line
SRAMs west of it, the notch south-west, the north arm on top. There is no routed picture of
this run.

Causes found on the clock tree
------------------------------

The own clock report's lane-pin split (run T14: 28.8 ps after routing, lanes 0 to 3 late)
already shows on the placement estimate right after the tree. Arrivals of the rising edge at
SS, in ps, at the input of each trunk buffer:

.. list-table::
   :header-rows: 1

   * - tree
     - first branch points, north / south
     - lane pins, clk_core, SS
     - lane pins, clk_core, FF
   * - a: the flow of commit bda5fdd
     - 177.1 / 165.9
     - 334.7 to 350.2
     - 215.9 to 230.8
   * - b: the scan branch balanced, the arm on lane 0's leaf net
     - 177.4 / 171.1
     - 340.9 to 365.9 (lane 0 365.9)
     - 222.6 to 243.3
   * - c: the root at the lane pins' mean height, the arm on a leaf buffer of its own
     - 179.8 / 179.5
     - 349.9 to 353.5
     - 228.1 to 231.1

- **Tree a.** Three loads differed between the halves. The root stood at its mux's height,
  362.34 um, where the lane pins' mean is 368.3 um: the wire to the north branch point was
  187.4 um and the one to the south point 175.5 um. The scan branch's buffer
  (``clock_core_scan_adc``) loaded the root net beside the north point only, at the far end
  of that wire. The north arm's buffer loaded the north half's first branch, whose outputs
  then came 3 ps after the south half's.
- **Tree b.** A buffer of the same cell as the scan branch's, its output open, now loads the
  root net beside the south point (``clock_core_scan_balance``). The arm's taps hung on
  lane 0's leaf net itself, at the arm's floor 43 um north of it: their wire and pins made
  lane 0's pin 17 ps later than lane 1's.
- **Tree c.** The root stands at the lane pins' mean height, in the column beside its mux;
  the arm's taps hang on a buffer of their own beside lane 0's leaf, on that leaf's input
  net (``clock_core_arm``). This is commit cb18dd3.

On the global routes of tree c, repaired as the flow of commit cb18dd3 before its port
change (the database ``T16a``)::

    JUDGE WC pfb_top_func setup worst -16.7 ps, total -343.5 ps
    JUDGE WC pfb_top_func lane pins clk_core 358.2 357.7 356.9 355.5 355.7 358.0 357.9 356.1
    JUDGE WC pfb_top_func lane pins clk_half 372.8 370.5 371.0 374.9 365.1 366.4 365.9 365.5
    JUDGE BC pfb_top_func hold worst 5.1 ps, total 0.0 ps
    JUDGE BC pfb_top_func lane pins clk_core 233.4 232.8 232.7 231.3 231.3 233.7 233.6 232.0
    JUDGE BC pfb_top_shift hold worst 5.1 ps, total 0.0 ps
    JUDGE TC pfb_top_func hold worst 16.4 ps, total 0.0 ps

Hold was met at every corner in both modes, no pin was over 320 ps of slew at any corner, and
the clk_core lane pins stood within 2.7 ps at SS (T14 on global routes: 28.8 ps after
routing). Setup missed at SS only, on endpoints from ``cfg_out_ready`` to
``u_config/cfg_out_data``: the port's reference register (``u_dft/...difference_i[3][6]``,
540.0 ps, on the mean) against the capturing flop at 515.5 ps, eleven gates of the
configuration unit's output logic, and two hold buffers on the port's wire ahead of its
first fanout (``hold15915`` and ``hold13212``, 33 ps at SS). At FF the port's hold paths had
21.3 ps of slack with those buffers, and in shift 22.1 ps.

Cause and fix: port hold buffers
--------------------------------

The sessions before routing had put those buffers in against the placement estimate's
arrivals, and no later session takes a buffer out. Removing every hold buffer that stands on
an input port's wire ahead of its first fanout (172 on that database) and timing again on
the same global routes gave setup -2.2 ps at SS from ``cfg_out_ready`` and +13.9 ps of hold
from it at FF; hold then failed by up to 32.4 ps at FF from ``cfg_in_data`` into
``u_config/buffer_entry``, paths that need their buffers, which the fast-corner sessions put
back. Commit cb18dd3 makes the first session on global routes do that removal
(``STRIP_PORT_HOLD``).

The same commit reads the SDC in the repair sessions after the parasitics are estimated,
because the port budgets' reference register is chosen when the SDC is read. On the T16a
database the reference chosen before any parasitics (``u_dft/g_frame[0].lower[0][10]``)
stood 0.2 ps from the mean with them, so this changed nothing measurable there.

On the repaired global routes of commit cb18dd3 (``make top-judge``, the database that
detailed routing then read)::

    JUDGE WC pfb_top_func setup worst -2.2 ps, total -4.7 ps
    JUDGE WC pfb_top_func hold worst 32.6 ps, total 0.0 ps
    JUDGE TC pfb_top_func hold worst 16.4 ps, total 0.0 ps
    JUDGE TC pfb_top_shift hold worst 16.4 ps, total 0.0 ps
    JUDGE BC pfb_top_func hold worst 5.1 ps, total 0.0 ps
    JUDGE BC pfb_top_shift hold worst 4.9 ps, total 0.0 ps
    JUDGE WC pfb_top_func lane pins clk_core 358.2 357.7 356.9 355.5 355.7 358.0 357.9 356.1
    JUDGE WC pfb_top_func lane pins clk_half 372.8 370.5 371.0 374.9 365.1 366.4 365.9 365.5

and no pin over 320 ps of slew at any corner in either mode. The first session removed 171
port hold buffers. Setup misses at SS on four endpoints, ``u_config/cfg_out_data[27]``,
``[9]``, ``[15]`` and ``[12]`` from ``cfg_out_ready``, by 0.5 to 2.2 ps; the slow-corner
session with its 30 ps setup margin did not mend them. The clk_half lane pins stand within
9.8 ps at SS, the north half 4 to 10 ps after the south half: lanes 1 and 3 carry the two
small ``clock_half_region`` taps on their leaves, and the east taps' wires to the lane gaps
differ by leaf. Compared with run T14 on its global routes (setup -53.7 ps, hold +6.0 ps at
FF, lane pins split by half):

.. list-table::
   :header-rows: 1

   * - global routes, repaired
     - setup, SS
     - hold, FF, func / shift
     - slew over 320 ps
     - clk_core lane pins, SS
   * - T14 (flow of fde282a)
     - -53.7 ps (``cfg_in_data``)
     - +6.0 / +6.0 ps
     - 0
     - not judged there; 28.8 ps after routing
   * - T16 before the port change (T16a)
     - -16.7 ps (``cfg_out_ready``)
     - +5.1 / +5.1 ps
     - 0
     - 2.7 ps
   * - T16 (flow of cb18dd3)
     - -2.2 ps (``cfg_out_ready``)
     - +5.1 / +4.9 ps
     - 0
     - 2.7 ps

Detailed routing, not finished
------------------------------

Detailed routing on 12 threads started at 13:49. Its first pass took 38 min and ended with
17,985 violations, most of them on M2 and M3 (shorts, end-of-line keep-outs, spacing); the
first repair iteration took 48 min and left 3,018, and the second had 2,435 at 50% at 15:29
(peak 26.8 GB). Run T14 routed in 42 min in all
to 0 violations, but its counts per pass were not kept, so this run's cannot be compared
with them. The session had to land before the router could finish, which ended the run:
there is no routed T16 database, no sign-off run of it, no own clock report and no flat
timing. Where the router spends its passes, and whether a change of this run (the 171 port
buffers removed and put back in other places, the arm's leaf, the balance load) causes it,
was not looked at.
