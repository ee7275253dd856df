# Murphi checks of the host protocol

Both models pass in their three configurations, each well inside the five
minutes, and each of the six planted faults is caught.

```
make model                                   # same as bash model/murphi/run.sh
bash model/murphi/run.sh --plant NAME        # NAME from run.sh --list
```

Rumur 2025.02.02 (Debian package rumur), verifiers built with
`cc -O2 -mcx16 -lpthread`, three threads, on the shared 15-core machine with a
load of about 10 from other work.

```
requests: 1387978 states, 10423043 rules fired in 37s., wall 37 s, no error
results: 2716020 states, 20185098 rules fired in 94s., wall 94 s, no error
pipeline: 514465 states, 1140069 rules fired in 6s., wall 6 s, no error
model check: passed
```

## The message model did not finish at first

The first version of `host_messages.m` let the host issue register requests
without a bound, carried the epoch in every message, let the network
duplicate result packets and started each sheet with a separate step. It ran
for 30 minutes and 175 million states without finishing and was stopped. We
took the epoch out of the messages (no property reads it there), bounded the
register requests to two per host instance, let only responses be duplicated
by the network (end packets repeat anyway) and merged the start of a sheet
into its first packet. That still ran past 150 s at 15 million states, so the
model is now checked in two configurations, one without sheets and one
without register requests.

| Configuration | States | Wall time | Result |
|---|---|---|---|
| everything, first version | over 175,000,000 | stopped at 1,818 s | not finished |
| everything, reduced, modulo 3 | over 15,600,000 | stopped at 150 s | not finished |
| requests | 1,387,978 | 37 s | no error |
| results, modulo 3, no requested reset | 2,716,020 | 94 s | no error |
| results, modulo 4, with requested reset | over 22,950,000 | stopped at 240 s | not finished |
| pipeline | 514,465 | 6 s | no error |

The combined run, and the requested reset together with results, are
therefore not checked.

## Counterexamples met while writing the models

- The first complete message run reported a deadlock at the end of the work:
  every sheet acknowledged, the host out of register requests, nothing left
  to fire. That is the intended end, so a rule that fires only in that state
  was added, and Rumur's `stuck` deadlock check now flags any other state
  without a move. Directed test `quiet_after_last_ack`.
- The first pipeline run failed "request executed twice" in 6,834 states.
  OPEN_SESSION of session 1 was executed, then OPEN_SESSION of session 2,
  then a copy of the first, which row 2 of the sequence rules executes again.
  The board cannot tell it from a new one, so the fix is on the host side:
  the quiet time after a restart. The pipeline model's arrivals now follow
  it. Directed test `stale_open_earlier_session`.
- A variant of the message model without sheets, derived by hand to measure
  its size, failed its liveness property because the edit left the ring
  condition in place. That was an error of the variant, not of the protocol,
  and gave no test.

## Planted faults

Each was run once with `run.sh --plant NAME` on the final models:

```
requests-open-rollback: 42 states, ... ERROR: Assertion failed: ...: request executed that is not the outstanding one, or executed twice
requests-no-quiet-time: 288 states, ... ERROR: request of an earlier host instance executed in the new session
results-no-end-repeat: 14319 states, ... ERROR: deadlock
results-no-ring-tag: 54867 states, ... ERROR: Assertion failed: ...: end packets disagree on the count
pipeline-no-commit-stall: 24243 states, ... ERROR: Assertion failed: ...: parse decided on stale sequence state
pipeline-no-transmit-stall: 1493 states, ... ERROR: Assertion failed: ...: response sent for another request
```

- open-rollback: OPEN_SESSION (session 1, sequence 0) is executed, a sys_clk
  reset cuts it, and the host's repeat of it is executed a second time.
  Test `open_duplicate_after_reset`.
- no-quiet-time: the host restarts while its first OPEN_SESSION is still in
  the network. The new session opens, then the old request arrives and takes
  the board back to session 1. Test `restart_without_quiet_time`.
- no-end-repeat: both sheets end before any session is open, so nothing is
  pushed, and the host never learns of them. Test `end_repeat_before_session`.
- no-ring-tag: sheet 1 takes the ring entry of sheet 0, and a RESULT_RESEND
  of sheet 0 packet 0 returns sheet 1's end packet, whose count (1) differs
  from the count the host already had (2). Test `resend_evicted_sheet`.
- no-commit-stall: OPEN_SESSION (1, 1) and a late copy of OPEN_SESSION
  (1, 0) arrive back to back. The copy is decided in the cycle in which the
  first commits, reads the old last number and is replayed instead of
  dropped. Test `replay_behind_commit`.
- no-transmit-stall: a repeat of sequence 0 is being replayed for three
  cycles while REG_WRITE (1, 1) commits and overwrites the stored response.
  Test `replay_during_transmit`.

The state counts of failing runs change from run to run with the thread
interleaving.

## Not checked

- The requested reset in the results configuration, and register traffic
  together with results (above).
- Everything that the protocol note lists under what the models leave out.
- The directed tests are written but not yet replayed by the top-level
  testbench.
