-- ------------------------------------------------------------------
-- bank_arbiter.m
-- Slice bank arbitration and dispatch hold, cycle by cycle
-- ------------------------------------------------------------------

const
  REV         : 1;      -- 0 rev A (write wins), 1 rev B (read wins while store_high)
  FULL_WINS   : 1;      -- rev B: the write wins while the write queue is full
  LATE_FULL   : 0;      -- 1: the full-queue rule reads a registered copy of the level
  BANKS       : 4;
  WQ_DEPTH    : 4;
  HOLD_LEVEL  : 1;
  DELAY       : 2;      -- dispatch beat taken to word at the write queue, in edges
  CREDITS     : 2;      -- credit FIFO entries per port
  CMD_QUEUE   : 2;      -- command queue entries per port
  READ_WAIT   : 2;      -- cycles a read head may lose in a row

type
  bank_t      : 0..BANKS-1;
  port_t      : 0..1;
  level_t     : 0..WQ_DEPTH;
  word_tag_t  : 0..WQ_DEPTH-1;
  read_tag_t  : 0..CREDITS-1;
  credit_t    : 0..CREDITS;
  cmd_count_t : 0..CMD_QUEUE;
  issue_t     : 0..2;   -- 0 none, 1 beat 0 of an even slot, 2 beat 0 of an odd slot

  -- tag counts the reads of the port still ahead of this one
  command_t : record
    bank : bank_t;
    tag  : read_tag_t;
  end;

var
  -- top: dispatch port and hold registers
  disp_ready     : boolean;
  top_hold       : boolean;
  pipeline       : array [0..DELAY-1] of boolean;

  -- top: read issue
  credit         : array [port_t] of credit_t;
  issue_beat     : array [port_t] of 0..1;
  issue_bank     : array [port_t] of bank_t;

  -- slice: write queue, entry 0 is the head, tag counts the words ahead
  -- words visit banks 0, 1, 2 and 3 in turn, so one counter gives the bank
  -- of the head, or of the arriving word while the queue is empty
  wq_entry       : array [0..WQ_DEPTH-1] of word_tag_t;
  wq_level       : level_t;
  level_copy     : level_t;
  write_bank     : bank_t;
  slice_hold     : boolean;

  -- slice: command queues, store_high, arbiter toggle
  cmd_queue      : array [port_t] of array [0..CMD_QUEUE-1] of command_t;
  cmd_count      : array [port_t] of cmd_count_t;
  store_high     : boolean;
  toggle         : port_t;   -- port that wins the next read-read conflict
  read_wait      : array [port_t] of 0..READ_WAIT+1;

  -- slice: credit FIFOs
  fifo           : array [port_t] of array [0..CREDITS-1] of read_tag_t;
  fifo_count     : array [port_t] of credit_t;

-- ------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------

function read_wins(level : level_t; high : boolean) : boolean;
begin
  if REV = 0 then
    return false;
  end;
  if FULL_WINS = 1 & LATE_FULL = 0 & level = WQ_DEPTH then
    return false;
  end;
  if FULL_WINS = 1 & LATE_FULL = 1 then
    if level_copy = WQ_DEPTH then
      return false;
    end;
  end;
  return high;
end;

function pipeline_empty() : boolean;
begin
  for i := 0 to DELAY-1 do
    if pipeline[i] then
      return false;
    end;
  end;
  return true;
end;

-- ------------------------------------------------------------------
-- One clock edge
-- ------------------------------------------------------------------

ruleset disp_valid : boolean; issue0 : issue_t; issue1 : issue_t;
        pop0 : boolean; pop1 : boolean; high : boolean do
  -- a credit popped at an edge can be spent at that edge, so two credits
  -- sustain one read a cycle as the eight of the real loop do
  rule "clock edge"
    (issue0 = 0 | (credit[0] + (pop0 ? 1 : 0) > 0 & (issue_beat[0] = 0 | issue0 = 1)))
    & (issue1 = 0 | (credit[1] + (pop1 ? 1 : 0) > 0 & (issue_beat[1] = 0 | issue1 = 1)))
    & (!pop0 | fifo_count[0] > 0)
    & (!pop1 | fifo_count[1] > 0)
  ==>
  var issue : array [port_t] of issue_t;
      pop : array [port_t] of boolean;
      has_read : array [port_t] of boolean;
      grant_read : array [port_t] of boolean;
      grant_write : boolean;
      has_write : boolean;
      conflict : boolean;
      arrival : boolean;
      level : level_t;
      accesses : 0..3;
      bank : bank_t;
  begin
    issue[0] := issue0;
    issue[1] := issue1;
    pop[0] := pop0;
    pop[1] := pop1;
    level := wq_level;
    arrival := pipeline[DELAY-1];

    -- bank arbitration on the current heads, where a word that reaches an
    -- empty queue competes in its arrival cycle
    has_write := level > 0 | arrival;
    for port : port_t do
      has_read[port] := cmd_count[port] > 0;
      grant_read[port] := has_read[port];
    end;
    grant_write := has_write;

    if has_read[0] & has_read[1] then
      if cmd_queue[0][0].bank = cmd_queue[1][0].bank then
        conflict := true;
        grant_read[1 - toggle] := false;
      else
        conflict := false;
      end;
    else
      conflict := false;
    end;

    for port : port_t do
      if has_write & grant_read[port] then
        if cmd_queue[port][0].bank = write_bank then
          if read_wins(level, store_high) then
            grant_write := false;
          else
            grant_read[port] := false;
          end;
        end;
      end;
    end;

    -- the toggle moves only when a read-read conflict granted a read
    if conflict & (grant_read[0] | grant_read[1]) then
      toggle := 1 - toggle;
    end;

    -- one access per bank
    for b : bank_t do
      accesses := 0;
      if grant_write then
        if write_bank = b then
          accesses := accesses + 1;
        end;
      end;
      for port : port_t do
        if grant_read[port] then
          if cmd_queue[port][0].bank = b then
            accesses := accesses + 1;
          end;
        end;
      end;
      if accesses > 1 then
        error "two accesses to one bank in a cycle";
      end;
    end;

    -- a read loses to the other read at most once and to the write at most once in a row
    for port : port_t do
      if has_read[port] & !grant_read[port] then
        read_wait[port] := read_wait[port] + 1;
        if read_wait[port] > READ_WAIT then
          error "read head starved";
        end;
      else
        read_wait[port] := 0;
      end;
    end;

    -- write queue head, or the arriving word, to its bank
    if grant_write then
      if level > 0 then
        if wq_entry[0] != 0 then
          error "word lost or duplicated in the write queue";
        end;
        for k := 0 to WQ_DEPTH-2 do
          if k + 1 < wq_level then
            wq_entry[k] := wq_entry[k + 1] - 1;
          end;
        end;
        wq_level := wq_level - 1;
        undefine wq_entry[wq_level];
      end;
      write_bank := (write_bank + 1) % BANKS;
    end;

    -- granted reads into the credit FIFOs
    for port : port_t do
      if grant_read[port] then
        if fifo_count[port] = CREDITS then
          error "credit FIFO overflow";
        end;
        if cmd_queue[port][0].tag != fifo_count[port] then
          error "read entered the credit FIFO out of order";
        end;
        fifo[port][fifo_count[port]] := cmd_queue[port][0].tag;
        fifo_count[port] := fifo_count[port] + 1;
        for k := 0 to CMD_QUEUE-2 do
          if k + 1 < cmd_count[port] then
            cmd_queue[port][k] := cmd_queue[port][k + 1];
          end;
        end;
        cmd_count[port] := cmd_count[port] - 1;
        undefine cmd_queue[port][cmd_count[port]];
      end;
    end;

    -- top pops the FIFO heads and gets the credit back
    for port : port_t do
      if pop[port] then
        if fifo[port][0] != 0 then
          error "read returned out of order";
        end;
        for k := 0 to CREDITS-2 do
          if k + 1 < fifo_count[port] then
            fifo[port][k] := fifo[port][k + 1] - 1;
          end;
        end;
        for k := 0 to CMD_QUEUE-1 do
          if k < cmd_count[port] then
            cmd_queue[port][k].tag := cmd_queue[port][k].tag - 1;
          end;
        end;
        fifo_count[port] := fifo_count[port] - 1;
        undefine fifo[port][fifo_count[port]];
        credit[port] := credit[port] + 1;
      end;
    end;

    -- word from the dispatch pipeline enters the write queue unless it
    -- was written in its arrival cycle
    if arrival & !(level = 0 & grant_write) then
      if wq_level = WQ_DEPTH then
        error "write queue overflow";
      end;
      wq_entry[wq_level] := wq_level;
      wq_level := wq_level + 1;
    end;

    -- commands with store_high, at equal latency
    store_high := high;
    for port : port_t do
      if issue[port] != 0 then
        if issue_beat[port] = 0 then
          bank := 2 * (issue[port] - 1);
          issue_bank[port] := bank;
          issue_beat[port] := 1;
        else
          bank := issue_bank[port] + 1;
          undefine issue_bank[port];
          issue_beat[port] := 0;
        end;
        if cmd_count[port] = CMD_QUEUE then
          error "command queue overflow";
        end;
        cmd_queue[port][cmd_count[port]].bank := bank;
        cmd_queue[port][cmd_count[port]].tag := CREDITS - credit[port];
        cmd_count[port] := cmd_count[port] + 1;
        credit[port] := credit[port] - 1;
      end;
    end;

    -- dispatch pipeline and the hold loop
    for i := DELAY-1 to 1 by -1 do
      pipeline[i] := pipeline[i - 1];
    end;
    pipeline[0] := disp_valid & disp_ready;
    disp_ready := !top_hold;
    top_hold := slice_hold;
    if REV = 1 then
      slice_hold := has_write & !grant_write;
    else
      slice_hold := level >= HOLD_LEVEL;
    end;
    if LATE_FULL = 1 then
      level_copy := level;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- Start and properties
-- ------------------------------------------------------------------

startstate "reset"
begin
  disp_ready := true;
  top_hold := false;
  for i := 0 to DELAY-1 do
    pipeline[i] := false;
  end;
  for port : port_t do
    credit[port] := CREDITS;
    issue_beat[port] := 0;
    undefine issue_bank[port];
    undefine cmd_queue[port];
    cmd_count[port] := 0;
    undefine fifo[port];
    fifo_count[port] := 0;
    read_wait[port] := 0;
  end;
  undefine wq_entry;
  wq_level := 0;
  if LATE_FULL = 1 then
    level_copy := 0;
  else
    undefine level_copy;
  end;
  write_bank := 0;
  slice_hold := false;
  store_high := false;
  toggle := 0;
end;

invariant "rev A keeps the write queue empty"
  REV != 0 | (wq_level = 0 & !slice_hold);

invariant "credits match reads in flight"
  forall port : port_t do
    credit[port] + cmd_count[port] + fifo_count[port] = CREDITS
  end;

liveness "pipeline can drain"
  wq_level = 0 & pipeline_empty()
  & cmd_count[0] = 0 & cmd_count[1] = 0 & fifo_count[0] = 0 & fifo_count[1] = 0;
