Release 1.0
===========

Release 1.0 of Hardwoodle-PCE is the commit on main that adds this record. Its build inputs (RTL, constraints, flow
scripts, Makefiles, sign-off configurations and locked limits) are those of commit 5eebe61, on which the release run
below ran: the commits after 5eebe61 change only README.md, doc/ and runs/. Both levels are signed off: pce_bank and
pce_top end in SIGNOFF PASS, and signoff/pending is empty.

The release run
---------------

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of commit 5eebe61, with an empty build folder.
Nothing in the clone changed during the run. For its first ten minutes ``make ci`` ran beside it on a second clone;
after that it ran alone. From the empty build folder to the top's verdict it took 6 hours 44 minutes. Once the top's
verdict was in, ``make handoff`` ran in the same clone beside the run's own ``make checks`` step.

=============================================== ============ ==========================================
step                                            took (min)   result
=============================================== ============ ==========================================
pce_bank, synthesis to its views                26           GDS, LEF, Liberty at SS, TT and FF
``signoff run signoff/pce_bank.toml``           10           SIGNOFF PASS, 28 checks (lock: not applicable in a clone)
pce_top, synthesis to global route              55
pce_top, detailed route and extraction          75           0 router violations
pce_top, first ECO round and extraction         77
pce_top, second ECO round                       74
pce_top, final stage and stream                 14
``signoff run signoff/pce_top.toml``            73           SIGNOFF PASS, 29 checks (lock: not applicable in a clone)
``make handoff``                                5            all 22 views of both levels, exit status 0
``make checks``                                 not ended    see below
=============================================== ============ ==========================================

The run reproduced the stage-by-stage builds exactly:

- pce_bank: the final DEF, the LEF abstract and the Liberty views at SS, TT and FF are byte-identical to run 014's,
  and the GDS differs only in the date fields of its library and structure records (same record count, no other
  record differs).
- pce_top: the routed extraction and the first ECO round's extraction are identical to the earlier release run's
  apart from their date lines; the second ECO round's report equals run 019's; the final DEF and netlist are
  byte-identical to run 019's, the final extraction is identical apart from its date line, and the GDS differs only
  in date fields, as the bank's.
- Sign-off: every figure of both reports equals run 014's and run 019's (runs/signoff.csv), the simulation's run
  time aside.

The 22 views are, for each level, the GDS, the LEF abstract, the netlist, Liberty and sign-off's SPEF at SS, TT and
FF, and an SDC for each mode. The Liberty views, LEFs and netlists are byte-identical to those that ``make handoff``
wrote from runs 014 and 019, the SDCs differ only in their date line, the GDS files are the ones compared above, and
the SPEF files are sign-off's, compared below.

The run's last two steps are ``make checks`` (64 minutes in the earlier release run) and ``make handoff``.
``make checks`` had passed its four-state simulation and was still running when this record was written, so its
verdict in this run is not known and is not claimed here. The checks read sign-off's netlists and parasitics; at
both levels these are byte-identical (the SPEF apart from date lines) to those on which ``make checks`` passed in the
earlier release run, and on which it passed on run 019's views (README). The run's own ``make handoff`` step comes
after the checks; the separate ``make handoff`` above built every view first, so that step finds them up to date.

``signoff run --release`` ends in SIGNOFF PASS at both levels, on run 014's bank (29 checks) and run 019's top
(30 checks), whose databases the release run reproduced.

An earlier release run
----------------------

A first ``make signoff`` on a clean clone began on commit 5bbeec4 and was brought forward with ``git pull`` to the
release's flow while the top's detailed routing ran. Its sign-off verdicts and figures were those above, and its
``make checks`` passed (four-state, flat timing with 32 crossbar reports, layout figures, clock wires, scan flush of 21
chains, long count, mutant proofs). Its last step, ``make handoff``, found the pulled files newer by date than the
databases built before the pull and began to rebuild the bank's ECO stage and the top; that rebuild was stopped, so
that run did not show the hand-off views built from one commit. The run above does.

What the release holds
----------------------

- RTL of pce_bank and pce_top, frozen, with the testbenches, the reference model and the formal proofs.
- The flow from synthesis to GDS at both levels (``make gds``), sign-off's configurations and the locked limits.
- The hand-off views, written by ``make handoff`` (README, Using it), and the notes: doc/floorplan.rst,
  doc/integration.rst, doc/pin_order_pce_top.rst and doc/pin_order_pce_bank.rst.

Known limits
------------

- Power and static IR drop rest on the memories' typical-only views, and every top figure that crosses a bank's
  timing view is an estimate (README).
- The first ECO round routes the clock nets that it changes on the signal layers; two nets of the release carry
  140 um and 32 um of M2 and M3 and meet the slew limit (runs/019_top_clock_pass.rst).
- A full ``make signoff`` takes about seven and a half hours at eight threads. The release run's own ``make checks``
  verdict is not recorded here (The release run, above).
