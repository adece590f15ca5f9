=========================
sumbing-tdq Design Review
=========================

The plan was reviewed against the requirements by working concrete cases through it, and the fixed
plan was reviewed again in the same way. Findings DR-1 to DR-7 come from the first review and 5.1 to
5.5 from the second. M-1 and M-2 were found later by the bank arbiter model, and L-1 to L-6 by a
reading of the routed layouts' constraints, floorplan, scripts, pictures and run records before
hand-off. DR-8 and DR-9 come from the review of the release 1.1 plan (specification, sections 11.1
and 14.6), DR-10 to DR-13 from the review of the release 1.2 plan (specification, section 16), and DR-14 to DR-18
from the review of the release 1.3 plan (specification, section 14.7). Each finding is listed below with its failing case, its severity, the fix now in the
Specification, with its section, and the test or run that covers it. The models are named by their
titles, and the project's own checks by their make targets.

+---------+--------------------------------+----------+--------------------------------+--------------------------+
| Finding | Failing case                   | Severity | Fix                            | Covered by               |
+=========+================================+==========+================================+==========================+
| DR-1    | A token is read for two ranks. | high     | A release acts only after its  | +test=store_full and the |
|         | Port 1 returns its last beat   |          | last beat and those of every   | Slot protocol model      |
|         | with release while port 0 is   |          | request accepted before it on  |                          |
|         | stalled, the slots are         |          | either port have been          |                          |
|         | refilled, and port 0 returns   |          | transferred (section 4.2).     |                          |
|         | the next token's data.         |          |                                |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-2    | One-block tokens for eight     | high     | A pending-token queue of       | +test=eight_rank,        |
|         | ranks owe eight descriptors    |          | sixteen. A routing beat enters | +test=stalls and the     |
|         | every two cycles at one a      |          | the descriptor engine after    | deadlock check of the    |
|         | cycle. A dropped descriptor is |          | its token's last commit, and a | Slot protocol model      |
|         | never released, and the ring   |          | first beat is taken only while |                          |
|         | and dispatch stop.             |          | fewer than sixteen tokens are  |                          |
|         |                                |          | pending (sections 4.2, 7).     |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-3    | Synthesis of rev A removes the | high     | store_high travels with the    | the Bank arbiter model,  |
|         | unused write queue and hold.   |          | command word. Queue, level and | +test=revb in the rev-B  |
|         | Adding them in the ECO costs   |          | hold are built in rev A and    | patch and the [frozen]   |
|         | about 1.3% of a slice, and a   |          | kept, and the ECO changes only | table of the rev-B       |
|         | late flag reaches the slices   |          | the grants and the input of    | sign-off                 |
|         | in different cycles.           |          | the hold register (sections    |                          |
|         |                                |          | 6.2, 16).                      |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-4    | Combine and routing have no    | medium   | Every stream has valid and     | +test=combine,           |
|         | ready, so beats are lost with  |          | ready, combine output has a    | +test=stalls             |
|         | four adders, results are       |          | buffer (as amended by 5.2),    |                          |
|         | overwritten while              |          | and route_ready is high while  |                          |
|         | comb_out_ready is low, and     |          | the one-beat routing buffer is |                          |
|         | routing cannot wait.           |          | free (sections 7, 8).          |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-5    | A first synthesis 15% high     | medium   | COMBINE_ADDERS is 4 or 8,      | the First synthesis      |
|         | picks six adders, which run at |          | chosen by trial synthesis (8), | record and make          |
|         | the rate of four and leave     |          | and the outline follows        | check-targets-design     |
|         | about 35,600 cells idle.       |          | (sections 8.1, 12).            |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-6    | A write in the first hclk      | high     | hresetn is a synchronous reset | +test=resets, +test=ahb  |
|         | cycle after hresetn is         |          | timed as an hclk input. rst_n  |                          |
|         | answered OKAY and lost. After  |          | closes the ports before the    |                          |
|         | rst_n, disp_ready stays high   |          | logic resets, as amended by    |                          |
|         | while the logic resets.        |          | 5.3 (section 10.2).            |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-7    | A 25 um south band is 71% full | medium   | South band 35 um, combine band | make check-floorplan and |
|         | before slice control, with     |          | about 125 um, shared pins      | make check-floorplan-top |
|         | combine at 32%. Shared pins    |          | under slices 2 to 5 at 8.8 a   |                          |
|         | under slices 3 and 4 alone     |          | micron (section 12).           |                          |
|         | need 11.8 a micron.            |          |                                |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| 5.1     | A request issued before the    | high     | Release only after the token's | +test=store_full and the |
|         | release on the other port but  |          | other requests are accepted,   | Slot protocol model with |
|         | accepted after it still reads  |          | same-cycle acceptance counting | the rule on and off      |
|         | slots that the release has     |          | as before (section 4.2).       |                          |
|         | freed.                         |          |                                |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| 5.2     | Blocks already in the combine  | high     | Output space is reserved when  | +test=combine            |
|         | pipeline are not counted, so   |          | a block's last beat is         |                          |
|         | the output buffer overflows    |          | accepted (section 8.2).        |                          |
|         | while comb_out_ready is low.   |          |                                |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| 5.3     | An asynchronous rst_n changes  | high     | Both edges are synchronized,   | +test=resets and make    |
|         | ready and valid while the      |          | and ready and valid drop from  | check-controls           |
|         | neighbours sample them.        |          | clk registers before the logic |                          |
|         |                                |          | resets (section 10.2).         |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| 5.4     | The stored tag cannot be the   | high     | A 7-bit tag counted at first   | +test=wrap,              |
|         | 16-bit token id, and nothing   |          | beats, unique with at most 128 | +test=store_full and the |
|         | links it to the descriptor.    |          | tokens stored, carried in the  | Slot protocol model      |
|         |                                |          | descriptor (section 4.3).      |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| 5.5     | Six credit FIFO entries cannot | medium   | Depth derived from the         | +test=workload           |
|         | cover the credit loop at one   |          | registered loop, eight entries |                          |
|         | beat a cycle.                  |          | (section 5.2).                 |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| M-1     | In rev B, beats already in the | high     | The bound of four rests on the | the Bank arbiter model   |
|         | pipeline keep arriving after   |          | full-queue rule alone, which   | with and without the     |
|         | hold rises and their writes    |          | reads the live level (section  | rule, +test=revb in the  |
|         | keep losing, so the hold loop  |          | 6.3).                          | rev-B patch              |
|         | alone lets the write queue     |          |                                |                          |
|         | grow past its four entries.    |          |                                |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| M-2     | In rev B, two ports that read  | medium   | None in the design, since the  | the Bank arbiter model,  |
|         | even slots one cycle apart     |          | reads end and nothing          | +test=revb in the rev-B  |
|         | keep bank 0 busy, and a write  |          | deadlocks. Rev B has no store  | patch                    |
|         | to it waits for as long as     |          | latency bound of its own, as   |                          |
|         | they do.                       |          | sections 6.3 and 16 state.     |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| L-1     | The limits bound the die by    | low      | Both levels' limits carry the  | the goals check of all   |
|         | the project's own width and    |          | frozen die area as a ceiling,  | four sign-off            |
|         | height goals only, so a rerun  |          | 13,310.8 um2 for the slice and | configurations           |
|         | that grew the frozen outline   |          | 147,622.1 um2 for the top      |                          |
|         | would still pass the locked    |          | (section 17).                  |                          |
|         | limits.                        |          |                                |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| L-2     | The integration notes give the | medium   | Every document gives the       | the goals check, and     |
|         | top as 540.38 x 273.51 um, the |          | routed LEF outlines, and       | make handoff-rev-b,      |
|         | outline of the first           |          | section 12.3 derives the top's | which compares the LEF   |
|         | placement, while the routed    |          | width from the slice width,    | sizes of both revisions  |
|         | LEF view is 539.73 x 273.51    |          | the channels and the pitch     |                          |
|         | um.                            |          | rounding.                      |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| L-3     | The slice's own run feeds its  | high     | M7 every 5.4 um per rail over  | make check-slice-feed in |
|         | M6 pins along their whole      |          | the slices. Fed at the top's   | make signoff, the Slice  |
|         | length, but the top feeds them |          | vias alone the slice drops     | feed 1 record            |
|         | only where its M7 straps       |          | 0.55% on VDD and 0.60% on VSS, |                          |
|         | cross. At a strap every 10.8   |          | 1.73% and 1.75% with the top's |                          |
|         | um per rail the slice's drop   |          | (section 13).                  |                          |
|         | reached 1.49% against its      |          |                                |                          |
|         | share of 0.8%.                 |          |                                |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| L-4     | The integration notes give the | medium   | Insertion delay, port register | make clock-figures, the  |
|         | clock insertion delay only     |          | skew and slice clock pin       | Clock figures 1 record   |
|         | through the Liberty views,     |          | arrival for clk and hclk, both |                          |
|         | which hide the skew among port |          | modes, slow and fast (section  |                          |
|         | registers and the arrival at   |          | 14.6, integration notes,       |                          |
|         | each slice.                    |          | section 2).                    |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| L-5     | The top holds about 12,100     | low      | None in this release, since    | make hold-cells, the     |
|         | hold cells. Those on the input |          | removing them changes the      | Clock figures 1 record;  |
|         | ports follow from the port     |          | frozen layout. Clocking the    | an open item in the      |
|         | registers' latency of about    |          | input port registers one       | README                   |
|         | 294 ps at FF, but about 3,000  |          | buffer earlier would save      |                          |
|         | on output, slice-to-top and    |          | about 950 cells (section       |                          |
|         | register paths were placed at  |          | 14.6.4).                       |                          |
|         | global-route parasitics and    |          |                                |                          |
|         | look surplus after extraction. |          |                                |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| L-6     | The run record holds rev-B     | low      | runs/signoff.csv is written    | the record check of the  |
|         | figures of a superseded        |          | from the release sign-off run, | sign-off, the Release    |
|         | 98-gate ECO run (top setup     |          | and the README quotes that     | 1.0 record               |
|         | +33.5 ps against +26.5 ps).    |          | run.                           |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-8    | The 1x clock gate, which the   | high     | The SRAM wrappers use          | make macro-clocks on the |
|         | flow may not resize, drives a  |          | ICGx8DC_ASAP7_75t_R, about 50, | routed slice at SS, TT   |
|         | macro clock pin of 25 fF alone |          | 31 and 22 ps of slew at SS, TT | and FF; the sign-off's   |
|         | with 357 ps of slew at SS and  |          | and FF, and the tree reaches   | clocks, electrical and   |
|         | 220 ps at TT, past the macro's |          | each gate early by its delay,  | slack checks of the      |
|         | 227 ps table and the 60 ps     |          | so the macro pins lie within   | slice                    |
|         | clock-pin limit, and the       |          | 7.4 ps of the flops' mean      |                          |
|         | enable loses about 190 ps.     |          | (section 11.1).                |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-9    | The global routes put the      | medium   | Hold is not repaired on the    | the hold-cell table by   |
|         | top's registers about 55 ps    |          | global routes. The placement   | interface and repair     |
|         | late at FF. A single hold      |          | estimate, whose error is alike | stage in the Release 1.1 |
|         | margin there either keeps the  |          | at both ends of a path, serves | record, make hold-cells  |
|         | 1,289 slice-to-top cells or    |          | the first repair, and a stage  |                          |
|         | leaves about 2,400 input cells |          | on the routed top removes the  |                          |
|         | to a repair after routing.     |          | surplus and makes the last     |                          |
|         |                                |          | repair on extracted parasitics |                          |
|         |                                |          | (section 14.6).                |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-10   | Spare flops on a leaf behind a | high     | Spare flops join the free      | the macro clock check of |
|         | clock gate stop in scan shift  |          | clock net before the tree is   | the slice; the scan      |
|         | and reset, since the only      |          | built, so they take            | shift check of rev A and |
|         | gates at the banks follow the  |          | free-running leaves of the     | rev B at both levels     |
|         | bank enables, and would load   |          | store band, never a gated leaf | (make own-checks and     |
|         | the macro gates, which must    |          | (section 16.1).                | own-checks-revb)         |
|         | drive their macro pins alone.  |          |                                |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-11   | The clock tree stage's sweep   | medium   | Spares are made before the     | the pool count by master |
|         | of idle buffers removes spare  |          | chains are stitched, the sweep | after every stage of the |
|         | inverters, buffers and hold    |          | passes over dont_touch cells,  | rev-A flow, which stops  |
|         | buffers, or stops on a         |          | and the rev-B script clears a  | where a count falls; the |
|         | dont_touch cell; spare flops   |          | spare's dont_touch while it    | floorplan check's chain  |
|         | made after stitching end on no |          | rewires it (section 16.1).     | count                    |
|         | chain; a dont_touch spare      |          |                                |                          |
|         | refuses a rewire.              |          |                                |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-12   | Rev B cannot close timing      | high     | A trial rev B on every rev-A   | make revb-trial in the   |
|         | without the resizing it is now |          | layout; the flop beside the    | release call, with the   |
|         | denied, and a kept store_high  |          | arbiter; spares by the mean of | pool count against the   |
|         | flop at its pin sits about 80  |          | each net's pins; of rev-A nets | patch's need (+9.4 ps    |
|         | um from the channel.           |          | with a needed function the     | setup at SS, +8.2 ps     |
|         |                                |          | earliest; strong masters for   | hold at FF on the        |
|         |                                |          | three loads or more where the  | working build); make     |
|         |                                |          | pool has room, and a spare     | store-high-paths; the    |
|         |                                |          | buffer after a weak gate with  | rev-B sign-off under     |
|         |                                |          | six; the enable cones left     | [frozen] base_layers     |
|         |                                |          | out; a 120 ps setup reserve in |                          |
|         |                                |          | rev A on every end that rev B  |                          |
|         |                                |          | changes; twice the need of     |                          |
|         |                                |          | each master beside the arbiter |                          |
|         |                                |          | (sections 16, 16.1).           |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-13   | The kit has no 2:1 mux and no  | low      | A mux is an AOI22 and an       | the pool count by master |
|         | antenna rule, so a mux count   |          | inverter, and the rev-B script | in section 16.1, read    |
|         | cannot be met and a diode      |          | inserts no cell, so no antenna | from the rev-A database; |
|         | clause does nothing.           |          | cell either.                   | the ECO script's cell    |
|         |                                |          |                                | check                    |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-14   | At 1.1 GHz rev B has no lever  | high     | The gap run times release      | runs/gap_run_1 (the      |
|         | for the cut: its trial met     |          | 1.2's rev-B trial at 0.909 ns  | rev-B class, -61.8 ps);  |
|         | setup by 9.4 ps at 1.0 GHz, it |          | as a class of its own; rev A   | make revb-trial at 0.909 |
|         | cannot resize or swap a cell,  |          | keeps its 150 ps setup reserve | ns in the release call,  |
|         | its cones run eight to eleven  |          | on the ends that rev B         | setup and hold met at SS |
|         | LVT spares deep, and rev A's   |          | changes; the pool's gates are  | and FF, with the pool    |
|         | reserve hides the class from   |          | SLVT, chosen before rev A's    | count against the        |
|         | rev A's own timing.            |          | placement from that class      | patch's need             |
|         |                                |          | (sections 14.7, 16.1).         |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-15   | The testbench runs hclk at 2.5 | medium   | The 1.1 GHz design             | the bench and power      |
|         | core periods, so a 1.1 GHz     |          | descriptions, workload and SDC | checks of                |
|         | description with hclk at 2.5   |          | run hclk at 2.2725 ns; the     | sumbing_tdq_1100 and     |
|         | ns fails the bench's clock     |          | AHB-Lite budgets stay 1.25 ns  | sumbing_tdq_revb_1100;   |
|         | check and the power check.     |          | (section 14.7).                | make check-grades        |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-16   | Both grades sign off the same  | medium   | Every top configuration names  | the levels item of each  |
|         | slice GDS, and the levels      |          | its own grade's slice run as   | top's report, which      |
|         | check takes the newest slice   |          | the slice's report; each       | names the slice run that |
|         | run on it, so a top can be     |          | grade signs off the slice      | it read, in the release  |
|         | judged on the other grade's.   |          | before the top (section 14.7). | record                   |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-17   | Port budgets scaled with the   | medium   | The top's budgets stay         | the locked 1.1 GHz       |
|         | period move part of the cut    |          | absolute: 0.40 ns on the NoC   | limits and the sdc item  |
|         | onto the neighbours' flops and |          | buses, 0.50 ns on routing and  | of sumbing_tdq_1100;     |
|         | wires, which are no faster in  |          | descriptors, 1.25 ns on        | make check-grades        |
|         | the fast part.                 |          | AHB-Lite (sections 14.2,       |                          |
|         |                                |          | 14.7).                         |                          |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
| DR-18   | A rev-B configuration that     | low      | Each _revb_1100 configuration  | the included limits in   |
|         | includes the 1.0 GHz limits is |          | includes its level's _1100     | each fast rev-B report;  |
|         | held only to a 1.0 ns longest  |          | limits.                        | make check-grades, whose |
|         | period.                        |          |                                | self-test fails such a   |
|         |                                |          |                                | configuration            |
+---------+--------------------------------+----------+--------------------------------+--------------------------+
