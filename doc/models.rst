===================
Backstay-MMU Models
===================

The miss, replay and drain rules are the part of the block in which a mistake loses or reorders data, so we model-checked them in Murphi before the hub and lane RTL was written, and we keep the models in step with the RTL.
There are two models, both at the smallest size at which requests collide:

* the message model (``model/murphi/replay_messages.m``), in which the lanes, the hub, the walker and the replay FIFOs exchange messages and any message that a unit does not expect in its state is an error;
* the pipeline model (``model/murphi/replay_pipeline.m``), which steps the lanes, the hub's pending check and allocation, one L2 bank and the walker edge by edge, with every table the RTL has and only the stalls and bypasses that the specification states.

``make model`` runs both with Rumur (Debian package ``rumur``, installed by the target if it is missing), compiles the generated C with ``-O2 -mcx16`` and runs the checker with 4 threads.
A run fails when it finds an error, when a ``cover`` is not reached, or when it runs past five minutes.
``make model-seeded`` runs the seeded faults listed below, each of which must end in its counterexample.
The models are not part of CI.

Properties
==========

Both models check the same four properties.

=========  ============================================================================================
property   check
=========  ============================================================================================
ownership  no two entries that the pending check matches hold one page, so a page is granted
           once
data       every write issues to the PPN that the level-2 entry holds at that moment, and every replay
           is translated by a live entry of its own page
order      the writes of one port to one page issue in acceptance order (discards may drop out)
deadlock   every accepted write leaves, issued or discarded (stuttering detection in every run, and
           the liveness proof in the second pipeline run)
=========  ============================================================================================

Each property fails under at least one seeded fault (section Seeded faults): ownership under message 5 and pipeline 1 and 2, data under message 1 and 3 and pipeline 3, order under message 2 and pipeline 4, and deadlock under message 4 and pipeline 6.
A second grant of a page is allowed to happen in both models (``MAX_GRANTS`` is 2), so that its damage shows up as a data or ownership error with a full trace.
Idle fields (message payloads, empty registers, free entries, unused FIFO words) are undefined, so that states differing only in dead values are one state.

Message model
=============

The model has two lanes, two miss-queue entries, three pages, two writes a lane and a replay FIFO of two words.
With two entries and three pages a full miss queue does not hold every page, which the allocation and drain cases below need.

It contains:

* the pending check and decision at the hub, with the own-lane reference rule and the match on a faulted entry;
* allocation with the merge check repeated at every attempt, and a check held while the miss queue is full;
* a walker context per entry that reads the level-2 entry, grants a page, writes it, fills the L2 and then reports completion, or fails a read;
* the replay FIFO with its drain: no append and no new write while the lane drains, and a held write that lets the drain run and is allocated only after it stops;
* reference counts per lane and entry, dropped when a replay reaches AXI or is discarded, and an entry that leaves once it is done and unreferenced;
* a translation cache per page that may lose its entry at any time, which stands for L2 and micro-TLB eviction.

It leaves out all timing (every step is one atomic message), the L2 banks, ways and arbitration, the leave delay (references reach the hub at once), the free stack and pool, heap enable and disable, data-write errors, the B channel and both resets.

Every rule of this model moves a write, a message or a walk forward, so the states before the end form no cycle.
Deadlock detection alone therefore proves that every write leaves, and we leave Rumur's liveness proof off (``CHECK_PROGRESS``), because it took longer than five minutes here.

Pipeline model
==============

The model has two lanes, two entries, three pages in one bank and one set of two ways (so a third fill evicts), three writes on lane 0 and two on lane 1, and a FIFO of two words.
It runs twice: with AWREADY low at times, and with walk faults, two writes a lane, no AW back-pressure and the liveness proof.
One run with both passes five minutes.

Every edge computes the next state from the current one in the order of the RTL's registers.
It contains:

* the input register with the micro-TLB compare, S1 for micro-TLB hits with the decision taken in its first cycle, the decision register and the AW register;
* the L2 lookup (request, arbitration, SRAM read, tag compare, response into the decision register), round-robin among lanes, with a fill that wins over lookups (A0) and fills spaced 5 cycles apart;
* the hub's registered pending check, one allocation a cycle with the merge against the key allocated at the previous edge, the lane's reference flags and the hub's registered copy of them, and the leave rule with ``LEAVE_DELAY`` counted as in the hub;
* the lane's flush and drain, with allocation requests held off while a drain is due or runs;
* a walker that advances one entry a cycle (walk, grant, entry write, fill, completion) or fails a walk.

It leaves out lanes 2 and 3, the other banks, micro-TLB capacity (a lane's micro-TLB holds every page it has seen), the drain's read-ahead (the model drains one word a cycle straight from the head), the walk cache and level-1 reads, the free stack, heap enable and disable, the W and B channels and both resets.
A micro-TLB hit that matches a faulted entry is not reached at these sizes, because it needs an eviction and a fault in one run.

Stepping B0
-----------

``B0_ARBITER`` switches the bank to the B0 arbiter of Backstay-MMU Specification, section ECO B0.
Each lane's backlog flag is registered from its FIFO count at every edge, so the bank acts on the count one edge old, as in the RTL.
A due fill loses its cycle when a lookup from a flagged lane is waiting and the fill has lost fewer than ``FILL_WAIT_LIMIT`` cycles.
The round robin then runs among the flagged lanes only, and the wait count clears when the fill is written.

The FIFO holds two words, so ``BACKLOG_ABOVE`` is 0 and stands for the RTL's 48: a lane with any word in its FIFO is flagged.
That flags lanes in more states than the RTL does, which covers the RTL's cases, because a flag only chooses between two orders that are both legal at the bank.
With two lanes a fill loses at most two cycles, because a lane granted at one edge cannot present a new lookup for the next two.
We checked this once with the invariant ``fill_wait <= 2`` added by hand to the first B0 run, which passed with the same 1,889,754 states and reached a wait of 2.
The second B0 run therefore sets ``FILL_WAIT_LIMIT`` to 1, so that the forced write is reached, and the RTL's limit of 4 is checked only as a bound that the model never meets.

Three covers belong to B0: a due fill that loses a cycle to a flagged lookup, a lookup of the very page whose fill is held off, and a fill that is due with a flagged lookup waiting after it has lost ``FILL_WAIT_LIMIT`` cycles.
The last is reached only in the second run.

Runs
====

The figures below come from ``make model MODEL_THREADS=2`` with Rumur 2025.02.02 at commit a654386, while a layout run kept the machine's load near 5.
The time is the checker's own, without the C compile (under a minute a model).

=========================  ============================================  =========  ===========  ========
run                        configuration                                 states     rules fired  time (s)
=========================  ============================================  =========  ===========  ========
replay_messages            2 lanes, 2 entries, 3 pages, 2 writes a lane  3,896,685  18,766,384   154
replay_pipeline            AW stalls, writes 3 and 2                     1,735,975  6,691,799    199
replay_pipeline_faults     walk faults, writes 2 and 2, liveness         503,577    1,022,988    168
replay_pipeline_b0         as replay_pipeline, B0 arbiter, limit 4       1,889,754  7,605,857    231
replay_pipeline_b0_forced  as replay_pipeline, B0 arbiter, limit 1       1,889,777  7,605,799    236
=========================  ============================================  =========  ===========  ========

Decisions
=========

The models made us settle the following, and each one stands in Backstay-MMU Specification, section Misses and replay, unless noted.

* A lane's reference is counted by the decision to replay, not by the append, and dropped when the replay reaches its AW register or is discarded.
* A write to a page whose entry is done still replays while its own lane holds a reference to that entry, so it cannot overtake its own older replays.
* A match on a faulted entry discards the write, a micro-TLB hit too. The message model passes with the hit issued as well, and we took the rule without an exception.
* A micro-TLB hit is decided in its first S1 cycle and waits with that decision, so a stalled hit never acts on an old pending result and counts its reference at once.
* One allocation a cycle over all lanes, never to one lane twice in a row, with the merge check (the registered pending check and the key allocated at the previous edge) repeated at every attempt, held misses included.
* A write held by a full miss queue lets its lane drain, and asks for allocation only once the drain has stopped. A drain starts only when no allocation request has been raised for two cycles, so no grant arrives during a drain.
* No write is accepted and nothing is appended while a lane drains.
* The walker fills the L2 before it reports an entry done, and fills to one bank are at least 5 cycles apart (section Pipeline).
* In B0 the bank reads the backlog flag, registered from the FIFO count, not the count itself, and a held-off fill gives its cycle only to flagged lanes. The wait count clears at the fill's write (section ECO B0).

The leave delay
===============

The hub keeps a done entry live for ``LEAVE_DELAY`` = 4 edges after it turns done, and longer while its registered copy of any lane's reference flag is set.
A write whose pending check saw the entry one cycle before it turned done sets its flag one edge after the done edge, and the hub sees it one edge later, so the delay was meant to cover those two edges.

The pipeline model counts the path as the RTL does, and it passes with every delay from 4 down to 0 (``make model-pipeline MODEL_LEAVE_DELAY=N``).
No delay fails, because an entry never reaches done without a reference: the lane that allocated it holds one until its own replay leaves the FIFO, and that happens at least three edges after done in the model (five in the RTL, through the drain's read pipeline).
A late reference therefore always reaches the hub while the allocating reference still holds the entry.
We keep ``LEAVE_DELAY`` at 4 as margin against a later change that shortens the drain or drops the allocating reference, and the specification gives both the rule and the reason it holds.

=====  ==========  ===========  ========
delay  states      rules fired  time (s)
=====  ==========  ===========  ========
4      1,735,975   6,691,799    97
3      1,597,840   6,212,741    92
2      1,597,840   6,212,741    92
1      1,597,840   6,212,741    85
0      1,597,840   6,212,741    84
=====  ==========  ===========  ========

Faulted entries
===============

A FAULT entry leaves the pending check once it has been done for ``LEAVE_DELAY`` edges, in the pipeline model as in the hub, and at any step after it faulted in the message model (a rule sets its expired flag).
A later miss of its page then allocates a new entry and walks again, while the old entry stays live for the replays that matched it, so ownership is stated over the entries that the pending check matches.
Both models cover a page walked again while its faulted entry is still live (156,854 times in the message model and 112 times in ``replay_pipeline_faults``).
Discards are legal outcomes in every property, so a pending check that matches every live entry breaks no property, and only that cover fails: ``replay_pipeline_faults`` run once with the old check reached 480,497 states and did not hit it.

Seeded faults
=============

Each seeded fault is a value of ``FAULT_VARIANT`` in a model and has its own make target (``make model-seeded-messages-N``, ``make model-seeded-pipeline-N``).
Each one breaks one rule and must end in the counterexample named here, which shows that the property behind the rule can fail.
The last column names the testbench run (``+test=NAME``) that covers the same case in the RTL.

==========  ====================================  ==================================  ====================================  ===========================
fault       seeded change                         rule it breaks                      counterexample                        testbench run
==========  ====================================  ==================================  ====================================  ===========================
message 1   reference counted at the append,      reference from the decision (R10)   a replay appends for an entry that    ``r10_full_fifo_realloc``
            not at the match                                                          has left
message 2   own-lane reference ignored            own-reference rule (R04)            a later write of a done page issues   ``m_own_reference_order``
                                                                                      ahead of its older replay
message 3   reference dropped when the drain      reference held until the replay     the entry leaves and the replay is    wanted: ``m_release_at_issue``
            reads the PPN                         reaches its AW register             translated by a free entry
message 4   a write waiting for an entry stops    held write lets the drain run (S3)  deadlock with the queue full of       ``s3_alloc_wait_drain``
            its lane's drain                                                          entries that only the drain frees
message 5   a held miss allocates by its first    merge check repeated at every       two matchable entries for one page    ``s2_held_lanes_one_page``
            check                                 attempt (S2)
pipeline 1  no merge with the key allocated at    merge with the previous edge's      two matchable entries for one page    ``r01_two_lanes_one_page``
            the previous edge                     allocation (R01)
pipeline 2  every waiting lane allocated in one   one allocation a cycle (S2)         two matchable entries for one page    ``s2_held_lanes_one_page``
            cycle
pipeline 3  reference counted at the append       reference from the decision (R10)   an entry leaves while a lane's        ``r10_full_fifo_realloc``
                                                                                      replay still refers to it
pipeline 4  own-lane reference ignored            own-reference rule (R04)            a write issues ahead of its page's    ``m_own_reference_order``
                                                                                      older replay
pipeline 5  append allowed during a drain         no append during a drain (R03)      the FIFO is read and written in one   ``m_append_during_drain``
                                                                                      cycle
pipeline 6  a write waiting for an entry holds    held write lets the drain run (S3)  deadlock                              ``s3_alloc_wait_drain``
            off its lane's drain
==========  ====================================  ==================================  ====================================  ===========================

Each fault is found within 41 s of checking (message 5, at 1,484,397 states with 2 threads; the others within 20 s), with a trace of 6 to 42 rules (a rule is one message, or one clock edge in the pipeline model), and ``make model-seeded`` took 659 s, most of it in the C compiles. The trace lengths vary a little from run to run with the thread schedule.
The run marked wanted has no bench test yet.
We also tried counting the reference of a stalled micro-TLB hit only when it leaves S1.
That fault needs an eviction, a walk of another lane and an AW stall on one page, which is beyond three writes on lane 0 and two on lane 1, so the pipeline model passes with it and it is not kept as a seeded fault.
It is wanted as a bench test instead (``m_stalled_hit_reference``).

Counterexamples
===============

The first versions of the models found two faults in the plan, and both are now rules and tests.

* A lane whose FIFO head waited on another walk sent the later writes of an already done page straight to AXI, ahead of that page's own older replays. The own-reference rule fixes it (``m_own_reference_order``).
* A lane appended a write in the same cycle in which its drain read the FIFO, which the single SRAM port cannot do. No append during a drain fixes it (``m_append_during_drain``).

With the rules as they now stand in the specification, both models pass, and every seeded fault above ends in its counterexample.
Both B0 runs passed at their first attempt, with no counterexample, so the B0 arbiter adds no bench test from the models.
The A0 configuration of the pipeline model, run again after the B0 option was added (2 threads, 188 s), gives the same 1,735,975 states and 6,691,799 rules as before, so the B0 fields stay constant when the option is off.
The message model, ``replay_pipeline_faults`` and the seeded faults were not run again, and the seeded faults have not been run with ``B0_ARBITER`` set.
