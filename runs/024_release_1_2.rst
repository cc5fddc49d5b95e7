..
   ------------------------------------------------------------------
   024_release_1_2.rst   Release 1.2 built in a clean clone
   ------------------------------------------------------------------

Run 024: release 1.2, built in a clean clone
============================================

Release 1.2 was built from a fresh ``git clone`` of the project into an
empty folder beside the locked limits, with an empty HOME and an empty
build folder inside the clone:

- Clone at ``8d43132`` (the spare-cell flow), 09:12 UTC: ``make grt
  THREADS=4``, beside run 023 in the working checkout. The clone's global
  route logged the same repair lines, slacks and hold buffer count as run
  023's (the two logs compared line by line).
- 11:39: ``make route THREADS=14``, the router alone in the machine. Run
  023's router was stopped for it.
- Fast-forward to ``7baac08`` (the metal-only ECO stage and run 023's
  record; no stage input changed), 12:44: ``make gds THREADS=14``.
- 14:26: ``make -j3 signoff THREADS=3 SIGNOFF_THREADS=5`` in the clone,
  and from the working checkout ``signoff run signoff/sie.toml --record
  -D flow=rel12flow`` (run ``sie024``) on the clone's final database and
  GDS.

Routing
-------

The router reached zero violations at its ninth search-and-repair pass in
54 min 10 s on 14 threads, peak 38.6 GB::

    [INFO DRT-0199]   Number of violations = 30866.
    [INFO DRT-0199]   Number of violations = 3820.
    [INFO DRT-0199]   Number of violations = 2488.
    [INFO DRT-0199]   Number of violations = 62.
    [INFO DRT-0199]   Number of violations = 6.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    droute: 0 router violations left

Wire 655,721 um (run 021: 654,425 um) and 1,139,952 vias (1,132,500).

The ECO read setup +26.37 ps and hold +4.88 ps on the extracted routing,
swapped two launching flops to RVT for hold and left hold at +7.24 ps::

    eco: u_mult_array/u_lane0/column[1][13]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
    eco: u_mult_array/u_lane1/product_im_sum[12]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
    eco: 2 cells swapped for hold

Setup fell from +31.27 ps at global route to +26.37 ps routed, where run
021 gained 1.9 ps. It keeps 6.4 ps over the 20 ps goal on the flow's timer.

Hold lost from global route to routing
--------------------------------------

The placement changed, so ``scripts/hold_endpoints.tcl`` read every
endpoint on run 023's global-route database (the same netlist and
placement as the clone's) and on the clone's routed database with the
ECO's SPEF, both with the SDC after the parasitics, and
``scripts/hold_classes.py`` compared them (endpoints under 40 ps routed,
ps)::

    class                      endpoints  median     p95     p99     max
    register to register           19213    0.79    2.62    5.38   17.72
    input port to register           145   -2.23    1.63    6.43   14.24
    SRAM inputs                      255    1.73    9.00   17.98   23.31

Against run 019's loss (register to register p99 4.42, max 17.99; port-fed
max 15.94; SRAM inputs max 26.14) the classes moved by less than 2.7 ps.
The margins of release 1.1 (12 ps, 21 ps at the chain heads, 31 ps at the
SRAMs) still cover each class's largest loss at the ports and SRAMs and its
99th percentile between registers, so they are kept and the block was not
routed again.

CI
--

``.ci/run`` in a fresh clone at ``7baac08`` with an empty HOME passed in
522 s, beside the clone's ECO and GDS (run 022's session recorded 503 s).

Sign-off
--------

``signoff run signoff/sie.toml -j 8 --record -D flow=rel12flow --out
build/signoff/sie024`` (``build/rel12flow`` links the clone's build
folder)::

    PASS  slack        36 of 36 items passed, 628 s
    PASS  routing      6 of 6 items passed, 1552 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS sie: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same database then gave ``SIGNOFF PASS sie: 29 passed`` with
``--release`` (``sie024r``), and the clone's own ``make signoff`` gave
``SIGNOFF PASS sie: 29 passed`` (its record item compared with release
1.1's record and passed within 2%). The structure, equivalence and RTL
checks needed no entry for the spares.

The clone's first ``check-views`` failed on the spares: 1,320 unannotated
drivers (the spares' open outputs) and 176 unclocked pins (their tied
clocks). ``87b8858`` leaves out only drivers without a net and unclocked
spare pins; ``make check-views`` in the clone then passed, and its three
broken views failed as they must. ``make checks`` passed every own check,
among them ``make spares`` (88 clusters, largest distance 23.11 um to a
cluster centre, 23.33 um to a spare flop) and the scan flush's
``--unprefixed-spare`` run.

Against release 1.1 (run 021), from the sign-off figures:

=============================  ==============  ==============
Figure                         Release 1.1     Release 1.2
=============================  ==============  ==============
Placed cells                   110,092         111,507
Spare cells                    0               1,496
Cell area (sign-off)           15,407 um2      15,587 um2
Utilization                    55.92%          56.36%
Setup at SS (func, shift)      +38.1, +493.2   +26.37, +493.1
Hold at FF, TT, SS             +7.65, +15.3,   +7.24, +15.1,
                               +21.6           +23.4
Worst slew SS, TT, FF (ns)     0.2726, 0.2678, 0.2509, 0.2408,
                               0.2743          0.2478
Hold buffers, global route     625             628
Wire length                    654,425 um      655,721 um
Power (TT, workload)           95.57 mW        95.53 mW
=============================  ==============  ==============

Power and every figure on an SRAM path are estimates (typical-only SRAM
views).
