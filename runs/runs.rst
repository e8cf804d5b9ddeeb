Runs
====

One row for each layout run that decided something. Slack figures are at the slow corner
(SS, 5% OCV, 30 ps setup uncertainty) unless the stage says sign-off, where the setup figure is
the slow corner's and the hold figure the worst corner's. Overflow is the global router's, and
DRC the router's markers after detailed routing. Area is the standard-cell area without fill
and taps.

========================== ======== ============= ========= ========= ======== ======== ===== ===========
Run                        Commit   Stage reached WNS (ps)  TNS (ps)  Hold(ps) Overflow DRC   Area (um2)
========================== ======== ============= ========= ========= ======== ======== ===== ===========
viu_cluster, placed        fc98757  placement     +4.2      0         n/r      n/r      n/r   n/r
viu_cluster, sign-off 1    56bf53e  sign-off      +10.8     0         +7.9     n/r      0     3,886.5
viu_top, trial, stand-ins  fc98757  placement     -218      -15,500   +21.8    0        n/r   n/r
viu_top, route 1, placed   1a28c26  placement     0         0         n/r      n/r      n/r   n/r
viu_top, route 1           1a28c26  sign-off      -0.4      -0.4      -11.4    157      0     n/r
viu_top, route 2           34a6e68  sign-off      +4.2      0         -2.0     88       0     8,100.4
viu_top, route 3           622fac7  sign-off      +14.5     0         +8.6     27       0     7,832.4
viu_top, hold off the loop none     detailed rt.  +10.2     0         +8.0     n/r      0     n/r
make signoff 1, cluster    ff3e74d  sign-off      +10.8     0         +7.9     n/r      0     3,886.5
make signoff 1, top        3351b8b  sign-off      +14.5     0         +8.6     27       0     7,832.4
viu_top ECO, trial 2       b3fc062  ECO, repair   -37.0     -396.5    +9.0     n/r      n/r   n/r
viu_top, route 4           none     sign-off      +24.0     0         +8.1     n/r      0     7,851.0
viu_top, pins of signoff 1 none     sign-off      +23.3     0         +7.9     n/r      n/r   n/r
viu_top ECO on route 4     8854d1b  sign-off      +25.7     0         +8.1     n/r      0     7,864.8
release 1.0, cluster       0f19c5d  sign-off      +10.8     0         +7.9     n/r      0     3,886.5
release 1.0, top base      0f19c5d  sign-off      +24.0     0         +8.1     n/r      0     7,851.0
release 1.0, top ECO       0f19c5d  sign-off      +25.7     0         +8.1     n/r      0     7,864.8
b11, spares and pins       none     detailed rt.  +10.2     0         +8.5     n/r      16    n/r
b12, corner channel        none     detailed rt.  +4.6      0         +9.1     n/r      16    n/r
b13, store slots in hub    none     detailed rt.  -16.4     -20.0     +10.2    n/r      16    n/r
ECO on b11                 none     detailed rt.  +5.6      0         +8.5     n/r      16    n/r
ECO on b13                 none     detailed rt.  -16.5     -53.6     +10.2    n/r      16    n/r
ECO on b13, sizing only    none     detailed rt.  -16.6     -48.9     +10.4    n/r      16    n/r
release 1.1, cluster       58971c7  sign-off      +17.9     0         +9.2     n/r      0     3,911.3
release 1.1, top base      58971c7  sign-off      -10.8     -19.4     +9.8     n/r      0     8,144.7
release 1.1, top ECO       33a090c  sign-off      -11.7     -21.8     +10.1    n/r      0     8,163.2
release 1.1, top metal     fce0bdf  sign-off      -10.9     -19.7     +9.8     n/r      0     8,144.7
1.1 repaired, cluster      23abf7e  sign-off      +4.0      0         +7.8     n/r      0     3,933.8
1.1 repaired, top base     23abf7e  sign-off      +24.8     0         +10.0    n/r      0     8,303.3
1.1 repaired, top ECO      23abf7e  sign-off      +24.6     0         +10.0    n/r      0     8,322.2
1.1 repaired, top metal    23abf7e  sign-off      +24.8     0         +9.9     n/r      0     8,303.3
scan_en timed, cluster     cd779cd  sign-off      +4.0      0         +7.8     n/r      0     3,933.8
scan_en timed, top base    55b40c9  sign-off      +27.5     0         +8.1     n/r      0     8,059.5
scan_en timed, top ECO     55b40c9  sign-off      +8.5      0         +9.2     n/r      0     8,079.6
scan_en timed, top metal   55b40c9  sign-off      +27.7     0         +8.1     n/r      0     8,059.5
========================== ======== ============= ========= ========= ======== ======== ===== ===========

n/r: not recorded in that run. Records: first_synthesis.rst (cell counts and the lane count),
viu_cluster_signoff1.rst, viu_top_route1.rst, viu_top_route2.rst, viu_top_route3.rst,
make_signoff1.rst (which also holds the attempt to keep hold repair off the loop),
viu_top_eco_trial.rst, viu_top_route4.rst, viu_top_eco.rst (which also holds the base with
the pins of make signoff 1, whose top sign-off ran timing and routing checks only),
release_1_0.rst, release_1_1.rst and viu_top_base_repair.rst (the repaired base of
release 1.1, whose rows are the release run's) and signoff_scan_timing.rst (the base with
scan_en timed, whose top rows are SIGNOFF OPEN on a tool: row). The trial
top ran on stand-in cluster views made from the cluster's placed database, before its own views
existed. Route 1's WNS is the flow's final figure, its hold the sign-off's worst (shift mode,
FF), and its overflow the global router's before its incremental passes cleared it. Route 2's
WNS is the flow's final figure after the routed repair, its hold the sign-off's (func and
shift, FF), and its area the sign-off's cell area. Route 3's WNS and hold are the sign-off's,
with the flow's final setup at +0.8 ps.

Make signoff 1 built both levels from a clean clone; its databases are byte for byte those of
route 3, its top row is the second whole run of the top (the first failed only the record of
power, runs/make_signoff1.rst), and its figures are the sign-off's. The hold attempt ran the
top's last three stages from route 3's placement and stopped in the last stage on 21 shorts
at the hub; its figures are those after detailed routing, and its change to the flow was not
committed. The ECO trial's figures are the
routed repair's last kept round, and its layout was refused by extraction. Route 4's flow
change was not committed, since the top's own floorplan check fails it.
