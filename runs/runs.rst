Runs
====

Each row is one run of the flow on the full-size design. Slack is in ps at the
stage reached: for p1 to p4 at the SS corner with the flow's wire estimate at
placement (no tree, ideal clocks); for r6 at global route after its repair, on
the global-route estimate (r7 at 97db7b5 stopped in that stage, r9b was built only that far); for r1 to r4 and r7 to r9 setup at SS and the worst
hold of SS and FF on the parasitics extracted from the routed layout, before
the ECO stage (r2's hold miss is at SS, r3's at FF); for r2, r3, r4 and r7 to r9 at sign-off, the sign-off
run's worst setup and hold over both modes and all corners. DRC is the router's marker count. Area is the standard-cell area in um2 as the run reports it. A record of
each run that decided something is linked in the last column.

=====  ==========  ========  ===============  ========  ==========  =====  ========  ===  ======  ===================
Run    Date        Commit    Stage reached    WNS       TNS         Hold   Overflow  DRC  Area    Record
=====  ==========  ========  ===============  ========  ==========  =====  ========  ===  ======  ===================
p1     2026-12-20  (local)   global place     n/a       n/a         n/a    n/a       n/a  17,871  place_p1_p3.rst
p2     2026-12-20  (local)   detailed place   -2,164.1  n/a         n/a    n/a       n/a  20,931  place_p1_p3.rst
p3     2026-12-20  f13d45b   detailed place   -182.5    -135,557.6  +7.7   n/a       n/a  20,870  place_p1_p3.rst
p4     2026-12-20  34b55cf   detailed place   -14.0     -62.8       +7.9   n/a       n/a  20,897  place_p4.rst
r1     2026-12-21  ab3ebc0   detailed route   -6.0      -10.7       -5.5   0         6    22,416  route_r1.rst
r2     2026-12-21  d8dfc05   detailed route   +14.3     0.0         -3.0   0         0    21,958  run_r2.rst
r2     2026-12-21  31b11d1   sign-off         +15.1     0.0         +3.5   0         0    21,958  run_r2.rst
r3     2026-12-21  69d23a1   detailed route   +10.8     0.0         -4.3   0         0    21,975  run_r3.rst
r3     2026-12-22  f26d6eb   sign-off         +8.4      0.0         +3.2   0         0    21,975  run_r3.rst
r4     2026-12-22  9e589f9   detailed route   -4.7      n/a         -9.0   0         0    n/a     run_r4.rst
r4     2026-12-22  9e589f9   sign-off         +0.2      0.0         +6.7   0         0    n/a     run_r4.rst
r6     2026-12-22  b7473e2   global route     -25.0     -8,779.0    +14.4  0         n/a  n/a     run_r6.rst
r7     2026-12-22  97db7b5   global route     stopped   n/a         n/a    n/a       n/a  n/a     run_r7.rst
r7     2026-12-22  9552d29   detailed route   -12.4     -13.1       -9.9   0         0    22,101  run_r7.rst
r7     2026-12-22  9552d29   sign-off         +11.1     0.0         +5.1   0         0    22,101  run_r7.rst
r8     2026-12-22  9552d29   detailed route   -9.7      -14.7       -10.3  0         0    22,101  run_r8.rst
r8     2026-12-23  463dc0f   sign-off         +13.5     0.0         +5.7   0         0    22,101  run_r8.rst
r9b    2026-12-23  0019162   global route     -21.7     -7,346.4    +14.4  0         n/a  n/a     repeatable_build.rst
r9     2026-12-23  0019162   detailed route   -12.4     -13.1       -9.9   0         0    22,101  run_r9.rst
r9     2026-12-23  0019162   sign-off         +11.1     0.0         +5.1   0         0    22,101  run_r9.rst
r10    2026-12-23  ecdb1f1   detailed route   -9.7      -14.7       -10.3  0         0    22,101  run_r10.rst
r10    2026-12-23  ecdb1f1   sign-off         +13.5     0.0         +5.7   0         0    22,101  run_r10.rst
r10e   2026-12-23  009c79d   ECO sign-off     +14.2     0.0         +5.7   0         13   22,113  eco1_trials.rst
r11    2026-12-23  a5038dd   detailed route   stopped   n/a         n/a    0         n/a  n/a     eco1_trials.rst
t12    2026-12-23  a5038dd   ECO sign-off     +10.5     0.0         +5.1   0         0    22,113  eco1_trials.rst
r10f   2026-12-23  31f750c   ECO sign-off     +10.5     0.0         +5.1   0         0    22,113  eco1_trials.rst
r12    2026-12-23  07e4da3   detailed route   -9.7      -14.7       -10.3  0         0    22,101  repeatable_build.rst
r12    2026-12-24  07e4da3   sign-off         +13.5     0.0         +5.7   0         0    22,101  repeatable_build.rst
t13a3  2026-12-24  07e4da3   ECO route        +13.7     0.0         +5.7   0         0    n/a     eco1_trials.rst
r12f   2026-12-24  9371a77   ECO sign-off     +13.8     0.0         +5.7   0         0    22,113  eco1_trials.rst
r13    2026-12-24  704e994   sign-off         +13.5     0.0         +5.7   0         0    22,101  run_r13.rst
r13    2026-12-24  704e994   ECO sign-off     +13.8     0.0         +5.7   0         0    22,113  run_r13.rst
r14    2026-12-24  436974e   detailed route   -9.7      -14.7       -10.3  0         0    22,101  run_r14.rst
r14a1  2026-12-25  b358402   ECO route        -270.9    -270.9      +5.7   0         0    n/a     run_r14.rst
r14a2  2026-12-25  df2c77b   ECO route        +14.0     0.0         +5.7   0         0    22,120  run_r14.rst
r14a3  2026-12-25  475e900   ECO route        +14.0     0.0         +5.7   0         0    n/a     run_r14.rst
r15    2026-12-25  818b976   ECO route        +14.0     0.0         +5.7   0         0    22,118  run_r15.rst
r15    2026-12-25  cd13e1f   ECO sign-off     +14.0     0.0         +5.7   0         0    22,118  run_r15.rst
r16    2026-12-25  29c8cac   detailed route   -9.7      -14.7       -10.3  0         0    22,101  run_r16.rst
r16    2026-12-25  29c8cac   sign-off         +13.5     0.0         +5.7   0         0    22,101  run_r16.rst
r16    2026-12-25  29c8cac   ECO sign-off     +13.8     0.0         +5.7   0         0    22,113  run_r16.rst
r16    2026-12-25  29c8cac   ECO sign-off     +14.0     0.0         +5.7   0         0    22,118  run_r16.rst
=====  ==========  ========  ===============  ========  ==========  =====  ========  ===  ======  ===================

r10e is release 1.1's layout ECO on r10's build, by ``make eco1-signoff``;
its DRC column is the scratch route's marker count, and its sign-off failed
routing, DRC and LVS. t12 is the ECO's whole-die route on r10's build, run
stage by stage by hand, with a sign-off from a copy of the release 1.1
configuration that names its database: only the goal on rerouted nets
failed. r11 was to be release 1.1's run of record, one ``make signoff`` from
an empty build; the kernel's out-of-memory killer stopped its detailed
route 41 minutes in, when t12's sign-off started beside it. r10f is
``make eco1-signoff`` on r10's build at 31f750c; it ended SIGNOFF OPEN, with
the goal on rerouted nets open in ``signoff/pending``. r12 is main's
third full build from an empty ``build/`` (07e4da3); its release 1.0
sign-off was started by hand after a stop, and it was stopped before the
ECO's stages. t13a3 is the ECO's kept-wire route on r12's build with the
tree's non-default rules off for the route (a trial script, not a flow
stage); its figures are the route stage's after extraction, before any Vt
swap. r12f is ``make eco1-signoff`` at 9371a77 on r12's build, with the
route stage that took t13's method; its sign-off failed only on the pending
row of the goal it met (257 nets rerouted) and on the missing record row. r13 is the run of record of release 1.1: one ``make signoff`` from an empty
``build/`` at 704e994, with a row for each configuration. r14 rebuilt releases 1.0 and 1.1 for release 1.2's ECO (release 1.0's final DEF byte-equal to r13's, release 1.1's final placement digest r13's) and ran release 1.2's ECO stages three times on it (a1 to a3); a2's sign-off failed equivalence and parasitics on two faults of the stage, which a3 mends, and a3 passed sign-off's equiv and parasitics checks but had no full sign-off in the session. Those attempts laid out the first form of release 1.2's patch, which retired at the commit. r15 laid out release 1.2, the patch that retires at the new search's first accept, on r14's databases of releases 1.0 and 1.1 by its four ECO stages, and its sign-off passed; no ``make signoff`` from an empty ``build/`` has built release 1.2, so it has no run of record yet. r16 is that ``make signoff`` at 29c8cac from an empty ``build/``; its first call built release 1.0's layout (final DEF byte-equal to r13's) and was ended by a session's stop, and its second call, in the same clone, built releases 1.1 and 1.2 on it (final DEFs byte-equal to r14's and r15's); its rows are release 1.0's sign-off and the ECO sign-offs of releases 1.1 and 1.2, in that order. r9 is the run of record of release 1.0.1: one ``make signoff`` from an empty
``build/`` at commit 0019162, which ended SIGNOFF PASS (``runs/run_r9.rst``).
r8 is release 1.0's: its clone was brought from 9552d29 to 463dc0f during
global placement; the two commits differ only in the sign-off configuration.
r9b is the same commit as r9 built on four cores through global route
(``runs/repeatable_build.rst``).
