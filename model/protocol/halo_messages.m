-- Halo, reload and barrier messages

const
  PARTS : 2;
  FABRIC : PARTS;
  LINKS : 2;
  OPERANDS : 3;
  SLOTS : 2;
  DEPTH : 2;
  SWEEPS : 2;

  -- Broken rules, selected by the FAULT variable of the Makefile.
  FAULT_NONE : 0;
  FAULT_EARLY_DONE : 1;
  FAULT_LOADED_GATE : 2;
  FAULT_EARLY_FORWARD : 3;
  FAULT_EARLY_LOAD : 4;
  FAULT_NO_COUNT_CLEAR : 5;
  FAULT_NO_TOP_HOLD : 6;
  FAULT_REPEAT_WRITE_BACK : 7;
  FAULT_NO_RESERVE : 8;
  FAULT : FAULT_NONE;

type
  Part : 0..PARTS-1;
  Node : 0..PARTS;
  Link : 0..LINKS-1;
  Operand : 0..OPERANDS-1;
  Slot : 0..SLOTS-1;
  Version : 0..SWEEPS;
  Sweep : 0..SWEEPS+1;

  Kind : enum { LOAD, REQUEST, RESPONSE, SMEARED, SWEEP_DONE };

  Message : record
    kind : Kind;
    requester : Node;
    owner : Node;
    link : Link;
    slot : Slot;
    version : Version;
  end;

  Queue : record
    count : 0..DEPTH;
    entry : array [0..DEPTH-1] of Message;
  end;

  SlotState : enum { FREE, WAITING, FULL };

  HaloSlot : record
    state : SlotState;
    operand : Operand;
    version : Version;
  end;

  Partition : record
    bank : array [Link] of Version;
    loads : 0..LINKS;
    loaded : boolean;
    busy : boolean;
    done : boolean;
    sweep : Sweep;
    next_operand : 0..OPERANDS;
    next_site : 0..LINKS;
    halo : array [Slot] of HaloSlot;
    request_in : Queue;
    data_in : Queue;
    write_back : Queue;
  end;

  WriteBackStage : record
    valid : boolean;
    message : Message;
  end;

var
  part : array [Part] of Partition;

  -- top: crossbar stages, fabric queues, barrier
  fabric_requests : array [Part] of Queue;
  reloading : array [Part] of boolean;
  write_back_stage : array [Part] of WriteBackStage;
  out_fifo : Queue;
  in_fifo : Queue;
  reload_phase : boolean;
  running : boolean;
  sweeps_done : 0..SWEEPS;
  smeared_count : 0..PARTS*LINKS;

  -- fabric: field copy, reload, second unit
  field : array [Part] of array [Link] of Version;
  sweeps_seen : 0..SWEEPS;
  loads_sent : 0..PARTS*LINKS;
  credit : array [Part] of 0..DEPTH;
  held : array [Part] of array [Slot] of boolean;
  other_sweep : 1..SWEEPS+1;
  other_sent : array [Part] of boolean;
  other_got : array [Part] of boolean;
  other_version : Version;

-- queue helpers

procedure push(var queue : Queue; message : Message);
begin
  assert queue.count < DEPTH "queue overflow";
  queue.entry[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop(var queue : Queue);
begin
  assert queue.count > 0 "pop from an empty queue";
  for i : 0..DEPTH-2 do
    queue.entry[i] := queue.entry[i+1];
  end;
  undefine queue.entry[DEPTH-1];
  queue.count := queue.count - 1;
end;

function room(queue : Queue) : boolean;
begin
  return queue.count < DEPTH;
end;

-- operand table

-- Site 0 reads link 1 of the other partition, site 1 reads its own link 0
-- through the crossbar (periodic wrap) and link 0 of a fabric-held
-- sub-lattice.
function operand_site(operand : Operand) : Link;
begin
  if operand = 0 then return 0; else return 1; endif;
end;

function operand_owner(p : Part; operand : Operand) : Node;
begin
  switch operand
    case 0: return PARTS - 1 - p;
    case 1: return p;
    else return FABRIC;
  endswitch;
end;

function operand_link(operand : Operand) : Link;
begin
  if operand = 0 then return 1; else return 0; endif;
end;

-- channel helpers

function response_room(requester : Node) : boolean;
begin
  if requester = FABRIC then
    return room(out_fifo);
  else
    return room(part[requester].data_in);
  endif;
end;

function request_room(owner : Node) : boolean;
begin
  if owner = FABRIC then
    return room(out_fifo);
  else
    return room(part[owner].request_in);
  endif;
end;

function loads_complete() : boolean;
begin
  return loads_sent = PARTS*LINKS;
end;

function all_loaded() : boolean;
begin
  return forall p : Part do part[p].loaded endforall;
end;

function all_done() : boolean;
begin
  return forall p : Part do part[p].done endforall;
end;

function quiet() : boolean;
begin
  return out_fifo.count = 0 & in_fifo.count = 0
    & forall p : Part do
        part[p].request_in.count = 0 & part[p].data_in.count = 0
        & part[p].write_back.count = 0 & fabric_requests[p].count = 0
        & !write_back_stage[p].valid
      endforall;
end;

function finished() : boolean;
begin
  return sweeps_done = SWEEPS & sweeps_seen = SWEEPS & loads_complete()
    & other_sweep = SWEEPS+1 & all_loaded() & quiet();
end;

-- reset, run started

startstate "reset"
begin
  for p : Part do
    undefine part[p];
    part[p].loads := 0;
    part[p].loaded := false;
    part[p].busy := false;
    part[p].done := false;
    part[p].sweep := 0;
    for s : Slot do
      part[p].halo[s].state := FREE;
    end;
    part[p].request_in.count := 0;
    part[p].data_in.count := 0;
    part[p].write_back.count := 0;
    undefine fabric_requests[p];
    fabric_requests[p].count := 0;
    reloading[p] := true;
    undefine write_back_stage[p].message;
    write_back_stage[p].valid := false;
    for l : Link do
      field[p][l] := 0;
    end;
    credit[p] := 0;
    for s : Slot do
      held[p][s] := false;
    end;
    other_sent[p] := false;
    other_got[p] := false;
  end;
  undefine out_fifo;
  out_fifo.count := 0;
  undefine in_fifo;
  in_fifo.count := 0;
  reload_phase := true;
  running := false;
  sweeps_done := 0;
  smeared_count := 0;
  sweeps_seen := 0;
  loads_sent := 0;
  other_sweep := 1;
  other_version := 0;
end;

-- fabric

rule "fabric takes fab_out"
  out_fifo.count > 0
==>
var message : Message;
begin
  message := out_fifo.entry[0];
  pop(out_fifo);
  switch message.kind
    case SMEARED:
      assert message.version = sweeps_seen + 1 "smeared link of the wrong sweep";
      assert message.version = field[message.owner][message.link] + 1 "link smeared twice in one sweep";
      field[message.owner][message.link] := message.version;
    case REQUEST:
      assert message.requester != FABRIC "fabric request came back";
      assert !held[message.requester][message.slot] "second request on one halo slot";
      held[message.requester][message.slot] := true;
    case RESPONSE:
      assert message.requester = FABRIC "partition response sent to the fabric";
      assert other_sent[message.owner] & !other_got[message.owner] "unexpected response to the fabric";
      assert message.version + 1 = other_sweep "second unit read a link that is not pre-sweep";
      other_got[message.owner] := true;
      credit[message.owner] := credit[message.owner] - 1;
    case SWEEP_DONE:
      assert message.version = sweeps_seen + 1 "sweep-done count out of order";
      for p : Part do
        for l : Link do
          assert field[p][l] = message.version "sweep-done before a smeared link";
        end;
      end;
      sweeps_seen := message.version;
      loads_sent := 0;
  else
    error "unexpected packet on fab_out";
  endswitch;
end;

-- Loads of a sweep follow its sweep-done and wait until the second unit has
-- read the links it needs from the pre-sweep field.
rule "fabric sends link load"
  !loads_complete() & room(in_fifo)
  & (other_sweep > sweeps_seen
     | forall p : Part do other_got[p] endforall)
==>
var message : Message;
var p : Part;
var l : Link;
begin
  p := loads_sent / LINKS;
  l := loads_sent % LINKS;
  undefine message;
  message.kind := LOAD;
  message.owner := p;
  message.link := l;
  message.version := field[p][l];
  push(in_fifo, message);
  loads_sent := loads_sent + 1;
end;

-- Deliberate fault: the next field is loaded before the sweep ends.
rule "fabric sends early link load"
  FAULT = FAULT_EARLY_LOAD & loads_complete() & sweeps_seen < SWEEPS
  & running & room(in_fifo)
==>
var message : Message;
begin
  undefine message;
  message.kind := LOAD;
  message.owner := 0;
  message.link := 0;
  message.version := field[0][0];
  push(in_fifo, message);
end;

-- The second unit reads link 0 of each partition in its sweep.
ruleset p : Part do
  rule "fabric forwards a request of the second unit"
    other_sweep <= SWEEPS & !other_sent[p] & credit[p] < DEPTH & room(in_fifo)
    & (sweeps_seen + 1 > other_sweep
       | (sweeps_seen + 1 = other_sweep
          & (loads_complete() | FAULT = FAULT_EARLY_FORWARD)))
  ==>
  var message : Message;
  begin
    undefine message;
    message.kind := REQUEST;
    message.requester := FABRIC;
    message.owner := p;
    message.link := 0;
    message.slot := 0;
    push(in_fifo, message);
    credit[p] := credit[p] + 1;
    other_sent[p] := true;
  end;
end;

ruleset p : Part; s : Slot do
  rule "fabric answers a partition request"
    held[p][s] & other_version = sweeps_seen & room(in_fifo)
  ==>
  var message : Message;
  begin
    undefine message;
    message.kind := RESPONSE;
    message.requester := p;
    message.owner := FABRIC;
    message.link := 0;
    message.slot := s;
    message.version := other_version;
    push(in_fifo, message);
    held[p][s] := false;
  end;
end;

-- The second unit publishes its smeared link only when this unit has
-- finished the sweep that reads the old one.
rule "second unit finishes its sweep"
  other_sweep <= SWEEPS & (forall p : Part do other_got[p] endforall)
  & sweeps_seen >= other_sweep
==>
begin
  other_version := other_sweep;
  other_sweep := other_sweep + 1;
  for p : Part do
    other_sent[p] := false;
    other_got[p] := false;
  end;
end;

-- top: packet decoder

function decoder_ready(message : Message) : boolean;
begin
  switch message.kind
    case LOAD: return room(part[message.owner].data_in);
    case RESPONSE: return room(part[message.requester].data_in);
  else
    return true;
  endswitch;
end;

-- A full xb_in stalls the decoder, which the partition always drains.
rule "decoder takes fab_in"
  in_fifo.count > 0 & decoder_ready(in_fifo.entry[0])
==>
var message : Message;
begin
  message := in_fifo.entry[0];
  pop(in_fifo);
  switch message.kind
    case LOAD:
      assert reload_phase "link load outside the reload phase";
      push(part[message.owner].data_in, message);
      reloading[message.owner] := true;
    case REQUEST:
      assert room(fabric_requests[message.owner]) "fabric request queue overflow";
      push(fabric_requests[message.owner], message);
    case RESPONSE:
      push(part[message.requester].data_in, message);
  else
    error "unexpected packet on fab_in";
  endswitch;
end;

-- top: crossbar

ruleset p : Part do
  -- Hold fabric requests from the first decoded link load until the
  -- partition is loaded. A request sent after the last load can otherwise
  -- pass the loads on their separate path and read the old field.
  rule "crossbar passes a fabric request"
    fabric_requests[p].count > 0 & room(part[p].request_in)
    & (!reloading[p] | FAULT = FAULT_NO_TOP_HOLD)
  ==>
  begin
    push(part[p].request_in, fabric_requests[p].entry[0]);
    pop(fabric_requests[p]);
  end;

  rule "crossbar takes a smeared link"
    part[p].write_back.count > 0 & !write_back_stage[p].valid
  ==>
  begin
    write_back_stage[p].message := part[p].write_back.entry[0];
    write_back_stage[p].valid := true;
    pop(part[p].write_back);
  end;

  rule "top sees ctl_loaded"
    reloading[p] & part[p].loaded
  ==>
  begin
    reloading[p] := false;
  end;

  rule "smeared link enters the output FIFO"
    write_back_stage[p].valid & room(out_fifo)
  ==>
  begin
    push(out_fifo, write_back_stage[p].message);
    if FAULT != FAULT_REPEAT_WRITE_BACK | smeared_count = 0 then
      undefine write_back_stage[p].message;
      write_back_stage[p].valid := false;
      smeared_count := smeared_count + 1;
    endif;
  end;
end;

-- top: barrier

rule "barrier starts a sweep"
  !running & sweeps_done < SWEEPS & all_loaded()
==>
begin
  for p : Part do
    part[p].busy := true;
    part[p].done := false;
    part[p].sweep := part[p].sweep + 1;
    part[p].next_operand := 0;
    part[p].next_site := 0;
    if FAULT != FAULT_NO_COUNT_CLEAR then
      part[p].loads := 0;
      part[p].loaded := false;
    endif;
  end;
  for p : Part do
    reloading[p] := false;
  end;
  reload_phase := false;
  smeared_count := 0;
  running := true;
end;

rule "barrier sends sweep-done"
  running & all_done() & room(out_fifo)
  & (smeared_count = PARTS*LINKS | FAULT = FAULT_EARLY_DONE)
==>
var message : Message;
begin
  undefine message;
  message.kind := SWEEP_DONE;
  message.version := sweeps_done + 1;
  push(out_fifo, message);
  sweeps_done := sweeps_done + 1;
  running := false;
  reload_phase := true;
end;

-- partitions

ruleset p : Part do
  rule "partition takes data in"
    part[p].data_in.count > 0
  ==>
  var message : Message;
  begin
    message := part[p].data_in.entry[0];
    pop(part[p].data_in);
    switch message.kind
      case LOAD:
        assert !part[p].busy "link load during a sweep";
        if FAULT = FAULT_NO_COUNT_CLEAR & part[p].loaded then
          error "link load to a loaded partition";
        endif;
        part[p].bank[message.link] := message.version;
        part[p].loads := part[p].loads + 1;
        if part[p].loads = LINKS then
          part[p].loaded := true;
        endif;
      case RESPONSE:
        assert part[p].halo[message.slot].state = WAITING "response to a slot that waits for none";
        part[p].halo[message.slot].state := FULL;
        part[p].halo[message.slot].version := message.version;
    else
      error "unexpected message on xb_in";
    endswitch;
  end;

  rule "partition sends a halo request"
    part[p].busy & part[p].next_operand < OPERANDS
    & ((exists s : Slot do part[p].halo[s].state = FREE endexists)
       | FAULT = FAULT_NO_RESERVE)
    & request_room(operand_owner(p, part[p].next_operand))
  ==>
  var message : Message;
  var chosen : Slot;
  begin
    chosen := 0;
    for s : Slot do
      if part[p].halo[SLOTS-1-s].state = FREE then
        chosen := SLOTS-1-s;
      endif;
    end;
    part[p].halo[chosen].state := WAITING;
    part[p].halo[chosen].operand := part[p].next_operand;
    undefine message;
    message.kind := REQUEST;
    message.requester := p;
    message.owner := operand_owner(p, part[p].next_operand);
    message.link := operand_link(part[p].next_operand);
    message.slot := chosen;
    if message.owner = FABRIC then
      push(out_fifo, message);
    else
      push(part[message.owner].request_in, message);
    endif;
    part[p].next_operand := part[p].next_operand + 1;
  end;

  -- A site starts only with its operands present and a write-back entry
  -- reserved, so the smeared link is pushed here at once.
  rule "partition smears a site"
    part[p].busy & part[p].next_site < LINKS & room(part[p].write_back)
    & forall o : Operand do
        operand_site(o) != part[p].next_site
        | exists s : Slot do
            part[p].halo[s].state = FULL & part[p].halo[s].operand = o
          endexists
      endforall
  ==>
  var message : Message;
  var pre_sweep : Version;
  begin
    pre_sweep := part[p].sweep - 1;
    assert !isundefined(part[p].bank[part[p].next_site]) "site read from an unloaded bank";
    assert part[p].bank[part[p].next_site] = pre_sweep "own link is not pre-sweep";
    for s : Slot do
      if part[p].halo[s].state = FULL
         & operand_site(part[p].halo[s].operand) = part[p].next_site then
        assert part[p].halo[s].version = pre_sweep "halo link is not pre-sweep";
        part[p].halo[s].state := FREE;
        undefine part[p].halo[s].operand;
        undefine part[p].halo[s].version;
      endif;
    end;
    undefine message;
    message.kind := SMEARED;
    message.owner := p;
    message.link := part[p].next_site;
    message.version := part[p].sweep;
    push(part[p].write_back, message);
    part[p].next_site := part[p].next_site + 1;
  end;

  rule "partition reports done"
    part[p].busy & part[p].next_site = LINKS & part[p].next_operand = OPERANDS
    & part[p].write_back.count = 0
  ==>
  begin
    part[p].busy := false;
    part[p].done := true;
    undefine part[p].next_site;
    undefine part[p].next_operand;
  end;

  rule "partition answers a halo request"
    part[p].request_in.count > 0
    & (part[p].loaded | FAULT != FAULT_LOADED_GATE)
    & response_room(part[p].request_in.entry[0].requester)
  ==>
  var request : Message;
  var message : Message;
  begin
    request := part[p].request_in.entry[0];
    pop(part[p].request_in);
    assert !isundefined(part[p].bank[request.link]) "request answered from an unloaded bank";
    message := request;
    message.kind := RESPONSE;
    message.version := part[p].bank[request.link];
    if request.requester = FABRIC then
      push(out_fifo, message);
    else
      push(part[request.requester].data_in, message);
    endif;
  end;
end;

-- run complete

rule "run complete"
  finished()
==>
begin
end;

-- properties

invariant "a loaded partition holds the current field"
  forall p : Part do
    (part[p].loaded & !part[p].busy & !running)
    -> forall l : Link do part[p].bank[l] = sweeps_done endforall
  endforall;

invariant "halo slots hold at most one request each"
  forall p : Part do
    forall s : Slot do
      held[p][s] -> part[p].halo[s].state = WAITING
    endforall
  endforall;

liveness "every run completes"
  finished();
