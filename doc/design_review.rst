=========================
sumbing-tdq Design Review
=========================

The plan was reviewed against the requirements by working concrete cases through it, and the fixed
plan was reviewed again in the same way. Findings DR-1 to DR-7 come from the first review and 5.1 to
5.5 from the second. Each finding is listed below with its failing case, its severity, the fix now
in the Specification, with its section, and the test or run that covers it.

+---------+--------------------------------+----------+--------------------------------+----------------------+
| Finding | Failing case                   | Severity | Fix                            | Covered by           |
+=========+================================+==========+================================+======================+
| DR-1    | A token is read for two ranks. | high     | A release acts only after its  | +test=store_full and |
|         | Port 1 returns its last beat   |          | last beat and those of every   | the slot protocol    |
|         | with release while port 0 is   |          | request accepted before it on  | model                |
|         | stalled, the slots are         |          | either port have been          |                      |
|         | refilled, and port 0 returns   |          | transferred (section 4.2).     |                      |
|         | the next token's data.         |          |                                |                      |
+---------+--------------------------------+----------+--------------------------------+----------------------+
| DR-2    | One-block tokens for eight     | high     | A pending-token queue of four. | +test=eight_rank,    |
|         | ranks owe eight descriptors    |          | Routing is taken after the     | +test=stalls and the |
|         | every two cycles at one a      |          | last commit, and a first beat  | deadlock check of    |
|         | cycle. A dropped descriptor is |          | only with a free entry         | the slot protocol    |
|         | never released, and the ring   |          | (sections 4.2, 7).             | model                |
|         | and dispatch stop.             |          |                                |                      |
+---------+--------------------------------+----------+--------------------------------+----------------------+
| DR-3    | Synthesis of rev A removes the | high     | store_high travels with the    | the bank arbiter     |
|         | unused write queue and hold.   |          | command word. Queue, level and | model, the rev-B     |
|         | Adding them in the ECO costs   |          | hold are built in rev A and    | bench run and the    |
|         | about 1.3% of a slice, and a   |          | kept, and the ECO changes only | ECO run's frozen     |
|         | late flag reaches the slices   |          | the grants (sections 6.2, 16). | figures              |
|         | in different cycles.           |          |                                |                      |
+---------+--------------------------------+----------+--------------------------------+----------------------+
| DR-4    | Combine and routing have no    | medium   | Every stream has valid and     | +test=combine,       |
|         | ready, so beats are lost with  |          | ready, combine output has a    | +test=stalls         |
|         | four adders, results are       |          | buffer (as amended by 5.2),    |                      |
|         | overwritten while              |          | and route_ready follows the    |                      |
|         | comb_out_ready is low, and     |          | pending tokens (sections 7,    |                      |
|         | routing cannot wait.           |          | 8).                            |                      |
+---------+--------------------------------+----------+--------------------------------+----------------------+
| DR-5    | A first synthesis 15% high     | medium   | COMBINE_ADDERS is 4 or 8,      | trial-synthesis      |
|         | picks six adders, which run at |          | chosen by trial synthesis, and | record in runs       |
|         | the rate of four and leave     |          | the outline follows (section   |                      |
|         | about 35,600 cells idle.       |          | 8.1).                          |                      |
+---------+--------------------------------+----------+--------------------------------+----------------------+
| DR-6    | A write in the first hclk      | high     | hresetn is a synchronous reset | +test=resets,        |
|         | cycle after hresetn is         |          | timed as an hclk input. rst_n  | +test=ahb            |
|         | answered OKAY and lost. After  |          | closes the ports before the    |                      |
|         | rst_n, disp_ready stays high   |          | logic resets, as amended by    |                      |
|         | while the logic resets.        |          | 5.3 (section 10.2).            |                      |
+---------+--------------------------------+----------+--------------------------------+----------------------+
| DR-7    | A 25 um south band is 71% full | medium   | South band 35 um, combine band | floorplan check of   |
|         | before slice control, with     |          | about 130 um, shared pins      | region utilization   |
|         | combine at 32%. Shared pins    |          | under slices 2 to 5 at 8.8 a   | and pin density      |
|         | under slices 3 and 4 alone     |          | micron (section 12).           |                      |
|         | need 11.8 a micron.            |          |                                |                      |
+---------+--------------------------------+----------+--------------------------------+----------------------+
| 5.1     | A request issued before the    | high     | Release only after the token's | +test=store_full and |
|         | release on the other port but  |          | other requests are accepted,   | the slot protocol    |
|         | accepted after it still reads  |          | same-cycle acceptance counting | model with the rule  |
|         | slots that the release has     |          | as before (section 4.2).       | on and off           |
|         | freed.                         |          |                                |                      |
+---------+--------------------------------+----------+--------------------------------+----------------------+
| 5.2     | Blocks already in the combine  | high     | Output space is reserved when  | +test=combine        |
|         | pipeline are not counted, so   |          | a block's last beat is         |                      |
|         | the output buffer overflows    |          | accepted (section 8.2).        |                      |
|         | while comb_out_ready is low.   |          |                                |                      |
+---------+--------------------------------+----------+--------------------------------+----------------------+
| 5.3     | An asynchronous rst_n changes  | high     | Both edges are synchronized,   | +test=resets         |
|         | ready and valid while the      |          | and ready and valid drop from  |                      |
|         | neighbours sample them.        |          | clk registers before the logic |                      |
|         |                                |          | resets (section 10.2).         |                      |
+---------+--------------------------------+----------+--------------------------------+----------------------+
| 5.4     | The stored tag cannot be the   | high     | A 7-bit tag counted at first   | +test=wrap,          |
|         | 16-bit token id, and nothing   |          | beats, unique with at most 128 | +test=store_full and |
|         | links it to the descriptor.    |          | tokens stored, carried in the  | the slot protocol    |
|         |                                |          | descriptor (section 4.3).      | model                |
+---------+--------------------------------+----------+--------------------------------+----------------------+
| 5.5     | Six credit FIFO entries cannot | medium   | Depth derived from the         | +test=workload       |
|         | cover the credit loop at one   |          | registered loop, eight entries |                      |
|         | beat a cycle.                  |          | (section 5.2).                 |                      |
+---------+--------------------------------+----------+--------------------------------+----------------------+
