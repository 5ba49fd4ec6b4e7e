===========================
Okavango-LSQ design review
===========================

The plan of Okavango-LSQ was reviewed against the requirements, before any
design work, by reviewers who had no part in it. They worked concrete cases
through the plan step by step and reported each fault they could show, with its
failing case. The findings are labelled by the kind of failure looked for:
ordinary operation (O), limits, errors and mode changes (L) and budgets (B).
Where two findings describe one fault, both rows stand and share one fix. A
second review of the fixed plan found three further cases (R1 to R3), and the
first full layout pass four faults of the physical plan (P1 to P4). P6 is a
fault of the hand-off timing model, found after the first release. A
review of the changed top clock plan (section 10.6) by a reviewer with no
part in it found ten cases (C1 to C10).

Each finding is listed below with its failing case, its severity, the fix now
in the design and the test or run that covers it. Sections named in the table
are those of the Okavango-LSQ specification unless the Okavango-LSQ interface
specification is named. Bench runs are named by their plusarg. The pipeline
model is model/lsq_pipeline.m and the message model is model/lsq_messages.m,
both Murphi. Flow runs are named by the run that gives the figure. Passed means
that the bench runs named passed in ``signoff run --only lock,design,bench,mutants``
at the commit that last changed this table and that ``make model`` passed, and
done that the flow run named has measured the figure, and open that it has
measured a figure that still misses. A run marked planned has
not yet been made.

+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| Finding | Severity | Failing case                                 | Fix                                    | Covered by           | Status  |
+=========+==========+==============================================+========================================+======================+=========+
| O1      | high     | An add breaks the head's wrap. Seven store   | Head and tail carry lap bits. The tail | pipeline model,      | passed  |
|         |          | banks, the tail last wrapped at 56, head 20  | wraps only when the head is in its     | ``test=resize``      |         |
|         |          | and tail 50 in one lap. Bank 7 is added, the | lap. The head wraps only when the tail |                      |         |
|         |          | tail fills 50 to 59, the head wraps at the   | is a lap ahead, at the point recorded  |                      |         |
|         |          | stale point 56 and stores 56 to 59 never     | when the tail wrapped (section 7.2,    |                      |         |
|         |          | drain. A retire breaks it too. Head 90 in    | with R1).                              |                      |         |
|         |          | the old lap and tail 88 a lap ahead, the     |                                        |                      |         |
|         |          | retire moves the tail's wrap point to 84,    |                                        |                      |         |
|         |          | and the tail wraps onto live entry 0.        |                                        |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| L2      | high     | A retire while the head still has to wrap.   | As O1. A tail a lap ahead advances     | pipeline model,      | passed  |
|         |          | Head 88 in lap 0 and tail 30 in lap 1, the   | only while it is below both the head   | ``test=resize``      |         |
|         |          | retire sets the tail's wrap point to 84, and | and its wrap point, and the queue is   |                      |         |
|         |          | the tail reaches 84 and wraps onto live      | otherwise full (section 7.2).          |                      |         |
|         |          | entry 0.                                     |                                        |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| L3      | high     | A flush undoes a wrap after an add. Four     | As O1. The flush restores the tail's   | pipeline model,      | passed  |
|         |          | banks, head 20, the tail wraps at 48 and     | lap, so head and tail are in one lap   | ``test=flush``       |         |
|         |          | fills 0 to 19. Bank 4 is added, the flush    | again and the head does not wrap until |                      |         |
|         |          | returns the tail to 44, new loads fill 44 to | the tail wraps anew (section 7.3).     |                      |         |
|         |          | 59, and the head wraps at 48 onto empty      |                                        |                      |         |
|         |          | entry 0.                                     |                                        |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| O3      | high     | A tail restored by index alone cannot tell   | Dispatch receives, and a flush         | pipeline model,      | passed  |
|         |          | all squashed from none squashed. Two live    | restores, the tail's index with its    | ``test=flush``       |         |
|         |          | banks, 24 loads fill the queue behind a      | lap bit (interface specification,      |                      |         |
|         |          | branch, head and tail both at 5. The branch  | sections 3 and 6).                     |                      |         |
|         |          | flushes, the restored index 5 equals the     |                                        |                      |         |
|         |          | tail, the queue still counts 24 loads and    |                                        |                      |         |
|         |          | dispatch stalls for ever.                    |                                        |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| O4      | medium   | The stall count keeps adding banks. OT is 4, | The count clears at each add and at    | ``test=stall``       | passed  |
|         |          | four banks, the queue full and wrapped. Bank | each update period, and after an add   |                      |         |
|         |          | 4 is added at stall 5 but is out of the      | it holds while either tail is a lap    |                      |         |
|         |          | tail's reach, and stalls 6 to 8 add banks 5  | ahead, so one overflow adds one bank   |                      |         |
|         |          | to 7.                                        | (section 8.3).                         |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| L4      | medium   | The same fault as O4.                        | As O4.                                 | ``test=stall``       | passed  |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| O5      | medium   | Nothing stops retirement of the last bank.   | A retirement needs N above one, so the | ``test=resize``,     | passed  |
|         |          | On an idle core both averages are 0, bank 0  | size never goes below one bank         | ``test=ring``        |         |
|         |          | retires and N is 0, so dispatch waits for OT | (section 8.2). Each ring field has a   |                      |         |
|         |          | stalls, or for ever when OT is at least UP.  | legal range and a defined effect of a  |                      |         |
|         |          |                                              | write outside it (interface            |                      |         |
|         |          |                                              | specification, section 8.1).           |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| O2      | high     | Committed stores outlive their ROB tags.     | A committed store is older than every  | pipeline model,      | passed  |
|         |          | Store (0,10) commits and waits for its       | search and is never squashed. Tags     | ``test=forward``     |         |
|         |          | D-cache acknowledgement. The ROB reuses      | only qualify a match, and both picks   |                      |         |
|         |          | index 10 and then 12 with wrap 1, and load   | order by queue position (section 3).   |                      |         |
|         |          | (1,12) to the same word judges the store     |                                        |                      |         |
|         |          | younger and misses its data. A flush with    |                                        |                      |         |
|         |          | tag (1,12) squashes the committed store.     |                                        |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| L1      | high     | The same fault as O2.                        | As O2.                                 | pipeline model,      | passed  |
|         |          |                                              |                                        | ``test=forward``     |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| L5      | medium   | The configuration update toggle makes a      | Four-phase request and acknowledgement | ``test=core_reset``, | passed  |
|         |          | reset of one domain alone depend on history. | in both directions, each side idle in  | ``test=ring_reset``  |         |
|         |          | A ring reset alone, after an odd number of   | its own reset. A ring reset alone      |                      |         |
|         |          | writes, pushes the reset defaults into the   | leaves the core's configuration        |                      |         |
|         |          | running core.                                | unchanged, and a core reset alone ends |                      |         |
|         |          |                                              | with one transfer of the ring's        |                      |         |
|         |          |                                              | shadows (section 11).                  |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| B1      | high     | The tile at 42 by 84 um and 62% holds 2,187  | First outline 45.9 by 91.8 um on whole | first synthesis,     | done    |
|         |          | um² of cells, but 2,750 scan flops and       | sites and rows, set finally from the   | tile placement       |         |
|         |          | 19,000 other cells need about 2,540 um².     | first synthesis (section 12.1).        |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| B2      | high     | A cross-bank pick by ROB tag puts four tag   | Picks by queue position, with one-hot  | run top-place-pick   | done    |
|         |          | merges in series in the S2 to S3 cycle,      | bank selects from a registered         |                      |         |
|         |          | about 1,414 ps against 1,176 ps at SS with   | pairwise bank order and no tag or rank |                      |         |
|         |          | uncertainty and OCV.                         | compare in that cycle, and the tile    |                      |         |
|         |          |                                              | boundary split 20% tile and 80% top    |                      |         |
|         |          |                                              | (sections 3, 5.2 and 10.3).            |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| B3      | high     | The drop along a tile's M6 straps between    | M9 pairs over every tile at 10.8 um or | runs tile-signoff,   | done    |
|         |          | the top's feeds is in neither level's        | less with V6 to V8 stacks at every M6  | top-signoff          |         |
|         |          | budget. One M9 feed column per tile gives up | crossing, and the tile's own IR run    |                      |         |
|         |          | to 1.1% on the M6 run alone.                 | fed only at those sites (section 13).  |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| B4      | medium   | A bump array anchored at the die's corner    | The bump array is centred on the die   | run top-signoff      | done    |
|         |          | puts the top row's pads past the die edge    | (section 13.1).                        |                      |         |
|         |          | and squeezes the east column's strap to      |                                        |                      |         |
|         |          | about 2.9 um, about 2.0% of drop on the top  |                                        |                      |         |
|         |          | alone.                                       |                                        |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| B5      | low      | The spine's unit estimates leave out about   | A unit row for port registers and      | first synthesis      | done    |
|         |          | 900 port registers and the broadcast         | broadcast buffers. The first synthesis |                      |         |
|         |          | buffers, so the spine is nearer 13,500 cells | decides, and the limit stays at twice  |                      |         |
|         |          | than 12,000.                                 | 12,000 (section 6).                    |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| R1      | high     | The head skips live entries of a retiring    | The head never wraps in the tail's lap | pipeline model,      | passed  |
|         |          | bank. Eight live banks, load head 80 and     | and advances only up to the tail. It   | ``test=resize``      |         |
|         |          | tail 90 in one lap. Bank 7 starts to retire  | wraps only when the tail is a lap      |                      |         |
|         |          | and the tail's wrap point moves to 84. With  | ahead, at the recorded point (section  |                      |         |
|         |          | the head wrapping at the tail's wrap point   | 7.2).                                  |                      |         |
|         |          | within one lap, it wraps at 84, the next     |                                        |                      |         |
|         |          | commits free entries 0 to 5, loads 84 to 89  |                                        |                      |         |
|         |          | stay valid, and bank 7 never drains.         |                                        |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| R2      | high     | A flush whose oldest squashed op owns no     | Each flush carries, for loads and for  | message model,       | passed  |
|         |          | entry of one queue. Load tail 30 and store   | stores separately, a valid bit and the | ``test=flush``       |         |
|         |          | tail 40, and the ROB flushes from a load at  | lap and index of the oldest squashed   |                      |         |
|         |          | load index 25 with no younger store.         | entry. A queue whose bit is clear      |                      |         |
|         |          | Restoring both tails from the one index      | keeps its tail (section 7.3).          |                      |         |
|         |          | returned with that op moves the store tail   |                                        |                      |         |
|         |          | to 25, and new stores overwrite live older   |                                        |                      |         |
|         |          | stores 25 to 39.                             |                                        |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| R3      | high     | An add during a retirement reopens a bank    | An add while a bank is retiring        | pipeline model,      | passed  |
|         |          | due to be disabled. Five live banks, bank 4  | cancels the retirement and moves both  | ``test=resize``      |         |
|         |          | retiring and the load wrap point at 48. The  | wrap points back to that bank's end,   |                      |         |
|         |          | stall count passes OT, the add enables bank  | enabling no other bank (section 8.3).  |                      |         |
|         |          | 5 and moves the wrap points to 72, and new   |                                        |                      |         |
|         |          | loads enter bank 4 while its retirement      |                                        |                      |         |
|         |          | stands. Its disable then leaves bank 5 live  |                                        |                      |         |
|         |          | beyond a gated bank.                         |                                        |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| P1      | high     | Bump landing squares of 16 um drawn on M9    | No square is drawn. Each bump feeds    | top drc and ir, run  | done    |
|         |          | break the deck's 2 um M9 width (13 markers,  | its own net's M9 straps at their       | top-signoff-rebuild  |         |
|         |          | run top-signoff-grid-fix), and cutting the   | points inside its 16 um footprint, and |                      |         |
|         |          | other net's M9 straps around each square     | the other net's straps pass under it   |                      |         |
|         |          | leaves tile straps 10.7 to 16.1 um from a    | uncut (section 13.1).                  |                      |         |
|         |          | feed.                                        |                                        |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| P2      | high     | Via stacks from M6 to M9 land on M7 1.6 um   | Stacks land on M7 0.544 um wide, with  | top drc, run top-    | done    |
|         |          | wide, against the deck's 0.64 um M7 width    | more cuts in each array where more cut | signoff-rebuild      |         |
|         |          | (443 markers, run top-signoff-grid-fix).     | area is needed (section 13.1).         |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| P3      | high     | M8 pairs laid without regard to the M6 strap | Each M8 pair runs in a gap between the | top lvs and drc, run | done    |
|         |          | nets let 122 VSS stacks pass through VDD M8, | M6 pairs, over no M6 strap, so no      | top-signoff-rebuild  |         |
|         |          | a supply short (run top-signoff). A removal  | stack passes through any M8 strap and  |                      |         |
|         |          | step after routing hid it.                   | no removal step is needed (section     |                      |         |
|         |          |                                              | 13.1).                                 |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| P4      | high     | Long spine nets were left to the stock       | Repeaters at most 150 um apart and     | top sign-off and     | done    |
|         |          | repair. A load-index broadcast of about 400  | layers assigned by resistance to the   | flat timing, run     |         |
|         |          | um ran from one BUFx6f with 1.55 ns slew,    | least-slack nets (section 12.4).       | clean-signoff-pass   |         |
|         |          | and forward results ran on M2 and M3 with    | Regions for the merge rows made the    | (+1.9 ps, flat +5.0  |         |
|         |          | detours (-70.4 ps top, -93.4 ps flat, runs   | placer diverge (run top-spine-         | ps)                  |         |
|         |          | top-signoff and flat-timing).                | rebuild). The routed ECO's threshold   |                      |         |
|         |          |                                              | swaps close what extraction adds.      |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| P6      | high     | The block's timing model holds the latest    | An early model beside each late one,   | make views-check,    | done    |
|         |          | clock-to-output of each arc, so hold at its  | with the earliest clock-to-output      | runs views-hold-     |         |
|         |          | outputs read up to 36.0 ps (SS) and 18.6 ps  | arcs, read with read_liberty -min. The | model (tile) and     |         |
|         |          | (FF) optimistic against flat timing, and its | read-back fails on any port more than  | views-top-flat       |         |
|         |          | clock insertion arcs disagree with the       | 2 ps optimistic. The top's models are  | (top: 1,914 checks   |         |
|         |          | integration notes' pin latencies (run views- | written from its netlist and the       | a corner, at most    |         |
|         |          | clean).                                      | tile's, timed flat, so no tile pin     | +0.3 ps)             |         |
|         |          |                                              | takes an ideal edge (10 scan port      |                      |         |
|         |          |                                              | checks failed on the tiles' views, up  |                      |         |
|         |          |                                              | to 8.4 ps), and their insertion arcs   |                      |         |
|         |          |                                              | count every register, as section 8 of  |                      |         |
|         |          |                                              | the Okavango-LSQ integration notes     |                      |         |
|         |          |                                              | sets against section 3.2.              |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| C1      | high     | Sign-off's clocks check wants registers on   | Each branch is delayed until its       | run top-port-window  | done    |
|         |          | port paths within 5% of the period (58.8 ps) | earliest register is at most 46.8 ps   | (second sign-off:    |         |
|         |          | of the mean at every corner. The branch sat  | ahead at SS, with repeaters on its     | 55.9 ps at SS, 0     |         |
|         |          | 49.3 ps (FF) and 101.4 ps (SS) ahead of it,  | long wires (section 10.6). The routed  | registers over)      |         |
|         |          | and on the routed top the check failed:      | branch read 17 ps further ahead than   |                      |         |
|         |          | 123.9 ps at SS, 545 of 1,466 port registers  | that estimate (63.0 ps), so the ECO    |                      |         |
|         |          | outside the window (run top-port-window).    | measures the window on the route's     |                      |         |
|         |          |                                              | extraction and delays a branch outside |                      |         |
|         |          |                                              | it. The registers are not listed as    |                      |         |
|         |          |                                              | clocked apart, since the budgets count |                      |         |
|         |          |                                              | from the mean.                         |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| C2      | high     | Hold is closed at FF, but the branch moves   | Hold is repaired at SS and FF alike in | run top-port-clock   | done    |
|         |          | twice as far at SS as at FF while delays     | every stage (section 10.6). The tree   |                      |         |
|         |          | grow 1.6 times, so a path into the main tree | stage ends at +20.1 ps (SS) and +9.1   |                      |         |
|         |          | padded to 0 at FF would miss by about 14 ps  | ps (FF).                               |                      |         |
|         |          | at SS.                                       |                                        |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| C3      | medium   | The branch moves the mean: with 28% of the   | The tiles' lead is restored after the  | run top-port-clock   | done    |
|         |          | spine's registers 69 ps ahead, the tiles     | branch by delays above its root (12.3  |                      |         |
|         |          | fall behind the spine's own mean, and the    | ps at SS). The ECO measures the flat   |                      |         |
|         |          | flat mean then lies behind the views'        | mean's distance with its sign and adds |                      |         |
|         |          | reference, where a fixed margin takes it as  | it only where it is ahead (section     |                      |         |
|         |          | ahead.                                       | 10.6).                                 |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| C4      | medium   | The hold delay could move onto the broadcast | Measured by class, not estimated:      | run top-port-clock,  | done    |
|         |          | rather than go: on the 10.3 arrivals a       | after the tree stage's repair the top  | make census          |         |
|         |          | search bit needed 45.9 ps of padding before  | holds 991 hold buffers against 3,889,  |                      |         |
|         |          | and 51.6 ps after.                           | and the broadcast into the nearest     |                      |         |
|         |          |                                              | tiles takes part of them.              |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| C5      | medium   | Both setup windows left out the 2 x 0.05 x r | The term is in both rows, and a        | run top-port-clock   | done    |
|         |          | term (60.5 ps at SS), so a 640 ps input with | register moves only where its setup at | (setup +0.1 ps at    |         |
|         |          | 400 ps of logic at c = -100 ps misses by     | SS has room for twice its advance at   | the tree stage)      |         |
|         |          | 64.5 ps.                                     | FF and 20 ps more (section 10.6).      |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| C6      | medium   | Output hold needs c >= about -10 ps for d of | Stated as such. An output register     | run top-port-window  | done    |
|         |          | 20 ps, and output registers are allowed 30   | early by more is padded by hold repair | (second sign-off:    |         |
|         |          | ps either side of the mean.                  | (section 10.6). At the tree stage the  | output hold +60.5 ps |         |
|         |          |                                              | output registers sit on the main tree, | at FF)               |         |
|         |          |                                              | up to 32 ps behind the mean at SS.     |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| C7      | low      | The -50 ps target holds only for a bounded   | The lead is stated with this build's   | run top-port-clock   | done    |
|         |          | tile lead, and the lead is bounded only from | value (12.3 ps at SS). The ECO's       |                      |         |
|         |          | below.                                       | margin follows the measured lead.      |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| C8      | low      | A 10 ps lead over tile registers at 559.4 to | Both insertions are given from the     | run top-port-clock   | done    |
|         |          | 612.5 ps does not give a 605 ps spine mean,  | tree stage of the build, with the tile |                      |         |
|         |          | and the FF insertion was not derived.        | pins' arrivals (section 10.6).         |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| C9      | low      | scan_en is held by case analysis in both     | Wording corrected: the flow frees      | make census          | done    |
|         |          | constraint files, so its tree is never       | scan_en during repair only. Scan hops  |                      |         |
|         |          | timed, and hops from the branch into the     | are padded by hold repair (258 before, |                      |         |
|         |          | main tree need padding in shift.             | counted by class after each stage).    |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
| C10     | low      | A register that takes an input and drives an | Left to hold repair. Excluding such    | top sign-off         | open    |
|         |          | output port is put on the branch, though     | registers from the branch has not been |                      |         |
|         |          | output hold wants it no earlier than about   | tried.                                 |                      |         |
|         |          | -10 ps.                                      |                                        |                      |         |
+---------+----------+----------------------------------------------+----------------------------------------+----------------------+---------+
