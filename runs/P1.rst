=============================================
Study P1: the lane's clock tree, for its power
=============================================

Source: commit d8b8cd2 (release 1.1's flow), the placed lane of run L11 (``3_place.odb`` of
release 1.1's build), 2026-12-22. Each variant ran the flow's clock tree stage alone
(``do-4_1_cts``, three threads), with its repair, on a copy of that placement, and was
measured on the placement estimate. Nothing of it is a sign-off figure.

Why
---

Run T19's power breakdown (runs/T19.rst) put the lane's ``clk_core`` tree at 5.93 of 27.2 mW,
and the tree builder's log of L11 says why: with no buffer list it took ``BUFx24`` as root,
sink and characterisation buffer, so all 331 tree buffers were ``BUFx24``, each driving
about 14 flops.

Variants
--------

``CTS_BUF_LIST``, ``CTS_CLUSTER_SIZE`` (sinks) and ``CTS_CLUSTER_DIAMETER`` (um). Tree power
is OpenSTA's clock group at TT on the estimate (internal and switching of the tree's cells,
which includes the charge of the flops' clock pins); the flops' own clock-pin power is not in
it and moved by under 0.1 mW. Hold buffers are those that the stage's repair inserted.

::

    variant  buffers            cluster  tree buffers  tree mW  hold buffers  note
    L11      (builder's choice)  -        331 BUFx24    6.23     2,861
    base     BUFx12f             -        332           4.34     3,778
    v1       x4f x6f x8 x12f     -        645           5.24     3,915        sinks BUFx8
    v2       x8 x12f x16f        -        332           5.05     3,844        all BUFx16f
    v3       x4f x6f             -        581           3.93     (13)         log shows one late pass
    v4       x3 x4f              -        582           3.91     4,141
    v5       x4f x6f RVT         -        594           3.84     2,577        skew 96.8 ps at SS
    v6       x6f                 -        490           3.94     3,939
    v7       x4f x6f             30, 50   200           2.27     3,764
    v10      x4f x6f             30, 40   200           2.27     3,764        same tree as v7
    v8       x6f                 30, 50   200           2.45     3,840
    v9       x4f x6f             24, 50   238           2.40     3,965

The tree builder sizes its clusters by the sink buffer's load limit unless told: small
buffers alone (v3, v4, v6) gave more leaves and little gain, and the gain came from larger
clusters (v7 to v9), which cut both the buffers' internal power and the tree's wire.

The lane's own clock report on the same estimate, at SS, ps::

    variant  clk_core insertion mean   skew   clk_half insertion mean   worst clock edge at TT
    L11      181.8                     27.0   202.4                     -
    v6       180.3                     26.4   199.7                     -
    v7       180.3                     20.5   195.4                     57.5
    v8       165.1                     22.2   183.9                     42.0
    v9       181.7                     24.6   211.3                     45.3

Outcome
-------

Commit 6b581a8 took v7. Routed, that lane (run L12) drew 23.379 mW against L11's 27.216,
with setup +23.9 ps, but three clock pins had a 60.352 ps edge at TT against the
specification's 60 ps, where the estimate had read 57.5 ps. Commit 24fb645 takes v9 (worst
estimated edge 45.3 ps). v8 had the cleaner edge, but its ``clk_core`` insertion came 15 ps
below v7's on the estimate, and v9 stays within 1.4 ps of v7, whose routed insertion (L12)
the lane's insertion targets now follow.
