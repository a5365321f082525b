Verification
============

The block is verified at three levels. Two protocol models check the tag
lifecycle and the completion pipeline before any RTL (see the protocol models
document). A self-checking top-level testbench runs the RTL against a reference
model written from the interface specification. The sign-off command then runs
that testbench on the RTL and on the netlists, measures its coverage and plants
mutants in the RTL. The project's own checks cover what the sign-off command
does not measure.

Testbench
---------

The testbench drives every stream of the block through its own agents. The
virtqueue agent sends requests and takes completions, the port-layer agent
answers commands with SSP RESPONSE frames, Set Device Bits FISes and status
messages and serves segment lookups, and the register master runs the
four-phase handshake on ``reg_clk``. A stream checker on every interface holds
the valid/ready rule, and the reference model is the scoreboard. It predicts
each frame, each completion beat and every register read. A watchdog ends any
run that stops making progress.

Each run is selected with ``+test=NAME``.

============= =====================================================================
Run           What it drives
============= =====================================================================
workload      Mixed SAS and SATA on every target, READ and WRITE 10, 12 and 16 and
              pass-through, sense-free completions in random order. It prints the
              command and completion intervals over a steady window.
latency       Single responses without contention. It prints the largest latency
              from the last response beat to the first ``vq_cpl`` beat.
sdb           Set Device Bits FISes naming many NCQ tags, up to all 32.
sense         Sense data up to 96 bytes, its truncation and a full set of sense
              slots.
errors        Stray and duplicate messages (the four cases of S5), a bad target,
              unsupported SATA CDBs, zero, 65,536 and 65,537 blocks, underrun and
              residuals.
backpressure  Random stalls and gaps on every stream.
core_reset    A core reset alone in mid-traffic, with an access in the first cycle
              after it ends.
reg_reset     A register-domain reset alone in mid-traffic and mid-access, with an
              access in the first cycle after it ends.
registers     Every register field, the counters and their snapshot, misaligned
              accesses and reserved bits (WRITE_ERROR).
apply         Applies refused and taken, over-full, and with traffic present.
============= =====================================================================

Every run ends by comparing WRITE_ERROR with the model. The ten runs take about
5 s of simulation together. Each counterexample of the protocol models is a
directed case in one of these runs, as the protocol models document lists.

Coverage and mutants
--------------------

The figures below are from ``signoff run --only lock,design,bench,coverage,mutants``
on commit 3b1c239.

============================= ================= ===========
Figure                        Result            Bar
============================= ================= ===========
Line coverage                 99.1% (1151/1161) met
Branch coverage               98.7% (524/531)   met
Mutants caught, full draw     23 of 30 (76.7%)  85%, missed
Mutants caught, control draw  19 of 20 (95%)    70%, met
============================= ================= ===========

The full draw is listed as an open item of the sign-off. We looked at each
survivor and found none that a test written from the specification can see at
the ports. The reasons are argued from the RTL, not proved, because the
command's own proof of equivalence timed out on each.

========================================== ================================================================
Survivor                                   Why the ports cannot show it
========================================== ================================================================
Sense-slot select, index bit 3             Only matters once the lowest free slot is 8 or more, so at least
                                           8 slots must be busy. The completion pipeline holds at most 5.
Segment-staging clock gate, clock inverted The staging register loads the same value half a cycle early,
                                           and nothing reads it in that cycle.
Depth compare of the NCQ mask stuck at 1   The mask only widens. The lowest free NCQ tag is always below
                                           the depth, because the in-use bits and the free count move
                                           together.
Rebuild address compare, constant changed  The rebuild address is 0 outside a rebuild, from reset and
                                           after it wraps.
SATA flag of matcher stage 5 stuck at 1    A SAS release then clears an NCQ in-use bit of a SAS target,
                                           which is always 0.
Frame record 3 always valid                Fewer free records, so the builder holds a frame's last beat
                                           earlier. Frame timing is free in the specification.
Frame record 3 held during SDB expansion   As above.
NCQ-table clear, address bit 1 stuck at 1  (Control draw.) Some entries are not cleared on an apply. An
                                           entry is read only while its in-use bit is set, and by then it
                                           has been rewritten or is forwarded from staging.
========================================== ================================================================

The sense banks hold 64 slots, as the plan sets them, but the pipeline never
has more than about 5 in use, so most of the sense storage is idle. We keep the
banks because the macro count is part of the specification, and list the
sizing as a weakness of the plan.

The project's own checks
------------------------

These run with ``make checks check-floorplan check-cases`` on the final layout.
Each has a kept bad input in tests/cases that must make it fail with a stated
message.

============== ================================================== ==========================
Check          What it holds                                      Bad inputs
============== ================================================== ==========================
Scan shift     A pattern shifted through each of the 20 chains    scan_chain_cut,
               of the final netlist comes out intact and in order scan_flop_loads_data
Reset unknowns No control output is unknown after reset, and no   reset_core_reset_lost,
               assertion or error fails, in four-state            reset_assertion_during_reset,
               simulation of the RTL, the synthesized netlist and reset_assertion_after_reset
               the final netlist. A run that cannot finish fails.
Grade          SLVT at most 25% of cells, utilization against     grade_slvt_over_limit,
               the outline, clock nets above the leaf buffers on  grade_utilization_off,
               M6 and M7 only, the grade's derates and limits in  grade_clock_trunk_low,
               the constraints of every mode                      grade_clock_unrouted,
                                                                  grade_aging_derate_missing
Power sources  Every feed point of the IR-drop analysis lies on   sources_off_strap
               a wire or pin of its own net
Floorplan      Utilization, keep-outs, pin sides, macro           floorplan_context_bank_mx,
               orientation, chains and routing layers of the      floorplan_signal_m8,
               placed design                                      floorplan_vq_pin_north
============== ================================================== ==========================
