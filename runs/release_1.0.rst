Release 1.0
===========

Release 1.0 of Hardwoodle-PCE is the commit on main that adds this record; its flow is that of commit fbb20bf. Both levels are signed off: pce_bank and pce_top
end in SIGNOFF PASS, and signoff/pending is empty.

The release run
---------------

``make signoff`` ran once on a clean clone, with an empty build folder, at eight threads
(NUM_THREADS = 8, SIGNOFF_JOBS = 8), beside other runs for part of the time. From an empty build folder to the top's verdict it took 6 hours 16 minutes. It
began on commit 5bbeec4. While the top's detailed routing ran, the clone was brought forward with ``git pull`` to
commit 23a6df7, whose flow is the release's, and later to commits that changed only documents, handoff.mk and
signoff/pending. Each changed file changed before any stage read it: flow/eco.tcl and flow/clock_regroup.tcl
before the first ECO round, signoff/pending before the top's sign-off, handoff.mk before ``make handoff``. The
make processes that built the levels had read the Makefile of 5bbeec4, which differs from the release's in one
dependency line and two comment lines; from an empty build folder every target is built either way. The stages
before the top's ECO read the same files in 5bbeec4 as in the release commit.

=============================================== ============ ==========================================
step                                            took (min)   result
=============================================== ============ ==========================================
pce_bank, synthesis to its views                20           GDS, LEF, Liberty at SS, TT and FF
``signoff run signoff/pce_bank.toml``           8            SIGNOFF PASS, 28 checks (lock: not applicable in a clone)
pce_top, synthesis to global route              45
pce_top, detailed route and extraction          70
pce_top, first ECO round and extraction         67
pce_top, second ECO round                       71
pce_top, final stage and stream                 16
``signoff run signoff/pce_top.toml``            76           SIGNOFF PASS, 29 checks (lock: not applicable in a clone)
``make checks``                                 64           pass: four-state, flat timing (32 crossbar reports), layout figures, clock wires, scan flush of 21 chains, long count, mutant proofs
``make handoff``                                stopped      see below
=============================================== ============ ==========================================

The run reproduced the stage-by-stage builds: the bank's sign-off figures equal run 014's (the simulation's run
time aside), the top's routed extraction and its first ECO round's extraction are byte-identical to run 018's apart
from their dates, the second ECO round's report equals run 019's, and the top's sign-off figures equal run 019's
(runs/signoff.csv).

``make handoff``, the run's last step, did not write the views. Its make read the release's Makefile, found
flow/eco.tcl and the other files that ``git pull`` had brought in newer by date than the databases built before the
pull, and began to build the bank's ECO stage and the top from scan insertion again; that rebuild was stopped. The
hand-off views of the release are those that ``make handoff`` wrote from the stage-by-stage databases of runs 014
and 019, which the release run reproduced. A ``make signoff`` from a clean checkout of one commit, without a pull
during the run, does not meet this.

``signoff run --release`` ends in SIGNOFF PASS at both levels, on run 014's bank (29 checks) and run 019's top
(30 checks).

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
- A full ``make signoff`` takes about seven hours at eight threads.
