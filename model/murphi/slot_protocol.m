-- ------------------------------------------------------------------
-- slot_protocol.m
-- Store slot protocol, dispatch to release
-- ------------------------------------------------------------------

const
  SLOTS       : 3;
  MAX_STORED  : 2;
  TAGS        : 2;
  IDS         : 4;
  MAX_BLOCKS  : 2;
  MAX_DESTS   : 2;
  PENDING     : 2;
  CREDITS     : 2;
  OUTSTANDING : 4;
  REQUESTS    : 2;      -- accepted requests per port not yet fully issued

  -- release request rule of the NI
  --   0  release on the last request only
  --   1  release only after every other request was accepted
  --   2  as 1, or with the other request accepted in the same cycle
  NI_RULE     : 1;

  -- 1 counts the other port's same-cycle acceptance ahead of a release
  SAME_CYCLE  : 1;

type
  slot_t    : 0..SLOTS-1;
  used_t    : 0..SLOTS;
  id_t      : 0..IDS-1;
  tag_t     : 0..TAGS-1;
  port_t    : 0..1;
  block_t   : 0..MAX_BLOCKS-1;
  blocks_t  : 1..MAX_BLOCKS;
  dests_t   : 1..MAX_DESTS;
  ndests_t  : 0..MAX_DESTS;
  queue_t   : 0..OUTSTANDING;
  credit_t  : 0..CREDITS;

  slot_entry_t : record
    id    : id_t;
    block : block_t;
  end;

  write_t : record
    slot  : slot_t;
    id    : id_t;
    block : block_t;
  end;

  pending_t : record
    id        : id_t;
    base      : slot_t;
    blocks    : blocks_t;
    committed : 0..MAX_BLOCKS;
  end;

  token_t : record
    blocks   : blocks_t;
    released : boolean;
  end;

  -- id is the token the NI means to read (not a port field)
  request_t : record
    id      : id_t;
    base    : slot_t;
    blocks  : blocks_t;
    release : boolean;
  end;

  beat_t : record
    id    : id_t;
    block : block_t;
    last  : boolean;
  end;

  release_t : record
    id   : id_t;
    wait : array [port_t] of queue_t;
  end;

  ni_token_t : record
    id       : id_t;
    base     : slot_t;
    blocks   : blocks_t;
    dests    : dests_t;
    issued   : ndests_t;
    accepted : ndests_t;
    returned : ndests_t;
  end;

var
  -- store contents and outstanding readers of each slot
  memory         : array [slot_t] of slot_entry_t;
  written        : array [slot_t] of boolean;
  readers        : array [slot_t] of 0..2*OUTSTANDING;
  write_queue    : array [0..SLOTS-1] of write_t;
  write_count    : used_t;

  -- ring and token table
  ring_head      : slot_t;
  ring_used      : used_t;
  token_valid    : array [tag_t] of boolean;
  tokens         : array [tag_t] of token_t;
  next_id        : id_t;
  stored         : 0..MAX_STORED;

  -- dispatch of a token's later blocks
  disp_active    : boolean;
  disp_id        : id_t;
  disp_blocks    : blocks_t;
  disp_next      : block_t;

  -- pending-token queue
  pending        : array [0..PENDING-1] of pending_t;
  pending_count  : 0..PENDING;

  -- egress request registers, accepted requests, credit FIFOs
  request_valid  : array [port_t] of boolean;
  request        : array [port_t] of request_t;
  accepted       : array [port_t] of array [0..OUTSTANDING-1] of request_t;
  accepted_count : array [port_t] of queue_t;
  issue_index    : array [port_t] of queue_t;
  issue_block    : array [port_t] of block_t;
  fifo           : array [port_t] of array [0..CREDITS-1] of beat_t;
  fifo_count     : array [port_t] of credit_t;
  return_block   : array [port_t] of block_t;

  -- release records waiting for returns
  releases       : array [0..MAX_STORED-1] of release_t;
  release_count  : 0..MAX_STORED;

  -- network interface
  ni_valid       : array [tag_t] of boolean;
  ni             : array [tag_t] of ni_token_t;

-- ------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------

function tag_of(id : id_t) : tag_t;
begin
  return id % TAGS;
end;

function ring_tail() : slot_t;
begin
  return (ring_head + SLOTS - ring_used) % SLOTS;
end;

function oldest_id() : id_t;
begin
  return (next_id + IDS - stored) % IDS;
end;

function allocated(slot : slot_t) : boolean;
begin
  return (slot + SLOTS - ring_tail()) % SLOTS < ring_used;
end;

procedure allocate_block(id : id_t; block : block_t);
begin
  write_queue[write_count].slot := ring_head;
  write_queue[write_count].id := id;
  write_queue[write_count].block := block;
  write_count := write_count + 1;
  ring_head := (ring_head + 1) % SLOTS;
  ring_used := ring_used + 1;
end;

procedure add_readers(r : request_t; step : -1..1);
var slot : slot_t;
begin
  for k := 0 to MAX_BLOCKS-1 do
    if k < r.blocks then
      slot := (r.base + k) % SLOTS;
      readers[slot] := readers[slot] + step;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- Dispatch
-- ------------------------------------------------------------------

ruleset blocks : blocks_t do
  rule "dispatch first block"
    !disp_active & stored < MAX_STORED & pending_count < PENDING & ring_used < SLOTS
  ==>
  var tag : tag_t;
  begin
    tag := tag_of(next_id);
    if token_valid[tag] then
      error "new token takes the tag of a stored token";
    end;
    token_valid[tag] := true;
    tokens[tag].blocks := blocks;
    tokens[tag].released := false;

    pending[pending_count].id := next_id;
    pending[pending_count].base := ring_head;
    pending[pending_count].blocks := blocks;
    pending[pending_count].committed := 0;
    pending_count := pending_count + 1;
    stored := stored + 1;

    allocate_block(next_id, 0);
    if blocks > 1 then
      disp_active := true;
      disp_id := next_id;
      disp_blocks := blocks;
      disp_next := 1;
    end;
    next_id := (next_id + 1) % IDS;
  end;
end;

rule "dispatch next block"
  disp_active & ring_used < SLOTS
==>
begin
  allocate_block(disp_id, disp_next);
  if disp_next + 1 = disp_blocks then
    disp_active := false;
    undefine disp_id;
    undefine disp_blocks;
    undefine disp_next;
  else
    disp_next := disp_next + 1;
  end;
end;

-- ------------------------------------------------------------------
-- Slices: write and commit
-- ------------------------------------------------------------------

rule "slice writes block"
  write_count > 0
==>
var w : write_t;
    found : boolean;
begin
  w := write_queue[0];
  if !allocated(w.slot) then
    error "write to a slot outside the ring";
  end;
  if readers[w.slot] != 0 then
    error "slot overwritten while a read of it is outstanding";
  end;
  memory[w.slot].id := w.id;
  memory[w.slot].block := w.block;
  written[w.slot] := true;

  for k := 0 to SLOTS-2 do
    if k + 1 < write_count then
      write_queue[k] := write_queue[k + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine write_queue[write_count];

  -- commit goes to the oldest token with blocks outstanding
  found := false;
  for k := 0 to PENDING-1 do
    if !found & k < pending_count then
      if pending[k].committed < pending[k].blocks then
        found := true;
        if pending[k].id != w.id | pending[k].committed != w.block then
          error "commit out of order";
        end;
        pending[k].committed := pending[k].committed + 1;
      end;
    end;
  end;
  if !found then
    error "commit of a block that no pending token expects";
  end;
end;

-- ------------------------------------------------------------------
-- Descriptor to the NI
-- ------------------------------------------------------------------

ruleset dests : dests_t do
  rule "descriptor"
    pending_count > 0 & pending[0].committed = pending[0].blocks
  ==>
  var tag : tag_t;
  begin
    tag := tag_of(pending[0].id);
    if ni_valid[tag] then
      error "descriptor carries a tag the NI still holds";
    end;
    ni_valid[tag] := true;
    ni[tag].id := pending[0].id;
    ni[tag].base := pending[0].base;
    ni[tag].blocks := pending[0].blocks;
    ni[tag].dests := dests;
    ni[tag].issued := 0;
    ni[tag].accepted := 0;
    ni[tag].returned := 0;

    for k := 0 to PENDING-2 do
      if k + 1 < pending_count then
        pending[k] := pending[k + 1];
      end;
    end;
    pending_count := pending_count - 1;
    undefine pending[pending_count];
  end;
end;

-- ------------------------------------------------------------------
-- NI presents requests
-- ------------------------------------------------------------------

ruleset tag : tag_t; port : port_t do
  rule "NI presents request"
    ni_valid[tag] & ni[tag].issued < ni[tag].dests & !request_valid[port]
    & (NI_RULE != 1 | ni[tag].issued + 1 < ni[tag].dests | ni[tag].accepted = ni[tag].issued)
  ==>
  begin
    request_valid[port] := true;
    request[port].id := ni[tag].id;
    request[port].base := ni[tag].base;
    request[port].blocks := ni[tag].blocks;
    request[port].release := ni[tag].issued + 1 = ni[tag].dests;
    ni[tag].issued := ni[tag].issued + 1;
  end;
end;

-- ------------------------------------------------------------------
-- Store controller accepts requests, one or both ports a cycle
-- ------------------------------------------------------------------

function can_accept(port : port_t) : boolean;
begin
  return request_valid[port]
         & accepted_count[port] - issue_index[port] < REQUESTS
         & accepted_count[port] < OUTSTANDING;
end;

-- under rule 2 the NI drops a release request's valid unless the token's
-- other requests are accepted by the end of this cycle
function release_allowed(port : port_t; take_other : boolean) : boolean;
var tag : tag_t;
    others : ndests_t;
begin
  if NI_RULE != 2 | !request[port].release then
    return true;
  end;
  tag := tag_of(request[port].id);
  others := ni[tag].accepted;
  if take_other & request_valid[1 - port] then
    if request[1 - port].id = request[port].id then
      others := others + 1;
    end;
  end;
  return others + 1 = ni[tag].issued;
end;

ruleset take0 : boolean; take1 : boolean do
  rule "controller accepts requests"
    (take0 | take1)
    & (!take0 | (can_accept(0) & release_allowed(0, take1)))
    & (!take1 | (can_accept(1) & release_allowed(1, take0)))
  ==>
  var take : array [port_t] of boolean;
      before : array [port_t] of queue_t;
      other : port_t;
      tag : tag_t;
  begin
    take[0] := take0;
    take[1] := take1;
    before[0] := accepted_count[0];
    before[1] := accepted_count[1];

    for port : port_t do
      if take[port] then
        accepted[port][accepted_count[port]] := request[port];
        accepted_count[port] := accepted_count[port] + 1;
        add_readers(request[port], 1);
        tag := tag_of(request[port].id);
        ni[tag].accepted := ni[tag].accepted + 1;
      end;
    end;

    for port : port_t do
      if take[port] then
        if request[port].release then
          other := 1 - port;
          releases[release_count].id := request[port].id;
          releases[release_count].wait[port] := before[port] + 1;
          if take[other] & SAME_CYCLE = 1 then
            releases[release_count].wait[other] := before[other] + 1;
          else
            releases[release_count].wait[other] := before[other];
          end;
          release_count := release_count + 1;
        end;
        request_valid[port] := false;
        undefine request[port];
      end;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- Read issue into the credit FIFO
-- ------------------------------------------------------------------

ruleset port : port_t do
  rule "controller issues read"
    issue_index[port] < accepted_count[port] & fifo_count[port] < CREDITS
  ==>
  var r : request_t;
      slot : slot_t;
  begin
    r := accepted[port][issue_index[port]];
    slot := (r.base + issue_block[port]) % SLOTS;
    if !allocated(slot) | !written[slot] then
      error "read of a slot that holds no stored block";
    end;

    fifo[port][fifo_count[port]].id := memory[slot].id;
    fifo[port][fifo_count[port]].block := memory[slot].block;
    fifo[port][fifo_count[port]].last := issue_block[port] + 1 = r.blocks;
    fifo_count[port] := fifo_count[port] + 1;

    if issue_block[port] + 1 = r.blocks then
      issue_index[port] := issue_index[port] + 1;
      issue_block[port] := 0;
    else
      issue_block[port] := issue_block[port] + 1;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- NI takes a returned beat
-- ------------------------------------------------------------------

ruleset port : port_t do
  rule "NI takes beat"
    fifo_count[port] > 0
  ==>
  var b : beat_t;
      head : request_t;
      tag : tag_t;
  begin
    b := fifo[port][0];
    if accepted_count[port] = 0 then
      error "beat without an accepted request";
    end;
    head := accepted[port][0];
    if b.id != head.id then
      error "beat carries another token's data";
    end;
    if b.block != return_block[port] then
      error "beat out of order";
    end;
    if b.last != (return_block[port] + 1 = head.blocks) then
      error "last flag on the wrong beat";
    end;

    for k := 0 to CREDITS-2 do
      if k + 1 < fifo_count[port] then
        fifo[port][k] := fifo[port][k + 1];
      end;
    end;
    fifo_count[port] := fifo_count[port] - 1;
    undefine fifo[port][fifo_count[port]];

    if b.last then
      add_readers(head, -1);
      for k := 0 to MAX_STORED-1 do
        if k < release_count then
          if releases[k].wait[port] > 0 then
            releases[k].wait[port] := releases[k].wait[port] - 1;
          end;
        end;
      end;

      for k := 0 to OUTSTANDING-2 do
        if k + 1 < accepted_count[port] then
          accepted[port][k] := accepted[port][k + 1];
        end;
      end;
      accepted_count[port] := accepted_count[port] - 1;
      undefine accepted[port][accepted_count[port]];
      issue_index[port] := issue_index[port] - 1;
      return_block[port] := 0;

      tag := tag_of(head.id);
      ni[tag].returned := ni[tag].returned + 1;
      if ni[tag].returned = ni[tag].dests then
        ni_valid[tag] := false;
        undefine ni[tag];
      end;
    else
      return_block[port] := return_block[port] + 1;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- Release and ring tail
-- ------------------------------------------------------------------

ruleset index : 0..MAX_STORED-1 do
  rule "release acted on"
    index < release_count & releases[index].wait[0] = 0 & releases[index].wait[1] = 0
  ==>
  var tag : tag_t;
  begin
    tag := tag_of(releases[index].id);
    if !token_valid[tag] | tokens[tag].released then
      error "release of a token that is not stored";
    end;
    tokens[tag].released := true;

    for k := 0 to MAX_STORED-2 do
      if k >= index & k + 1 < release_count then
        releases[k] := releases[k + 1];
      end;
    end;
    release_count := release_count - 1;
    undefine releases[release_count];
  end;
end;

rule "ring tail passes released token"
  stored > 0 & tokens[tag_of(oldest_id())].released
==>
var tag : tag_t;
    slot : slot_t;
begin
  tag := tag_of(oldest_id());
  for k := 0 to MAX_BLOCKS-1 do
    if k < tokens[tag].blocks then
      slot := ring_tail();
      written[slot] := false;
      undefine memory[slot];
      ring_used := ring_used - 1;
    end;
  end;
  token_valid[tag] := false;
  undefine tokens[tag];
  stored := stored - 1;
end;

-- ------------------------------------------------------------------
-- Start and properties
-- ------------------------------------------------------------------

startstate "reset"
begin
  undefine memory;
  undefine write_queue;
  undefine tokens;
  undefine pending;
  undefine request;
  undefine accepted;
  undefine fifo;
  undefine releases;
  undefine ni;
  undefine disp_id;
  undefine disp_blocks;
  undefine disp_next;

  for slot : slot_t do
    written[slot] := false;
    readers[slot] := 0;
  end;
  for tag : tag_t do
    token_valid[tag] := false;
    ni_valid[tag] := false;
  end;
  for port : port_t do
    request_valid[port] := false;
    accepted_count[port] := 0;
    issue_index[port] := 0;
    issue_block[port] := 0;
    fifo_count[port] := 0;
    return_block[port] := 0;
  end;
  write_count := 0;
  ring_head := 0;
  ring_used := 0;
  next_id := 0;
  stored := 0;
  disp_active := false;
  pending_count := 0;
  release_count := 0;
end;

invariant "stored tokens fit the ring"
  ring_used <= SLOTS & stored <= MAX_STORED;

invariant "accepted requests bounded"
  accepted_count[0] <= OUTSTANDING & accepted_count[1] <= OUTSTANDING;

liveness "store can drain"
  stored = 0;
