-- Partition halo and write-back pipeline

const
  SITES : 3;
  SLOTS : 2;
  CAPACITY : 3;
  RESERVE : 2;
  LATENCY : 2;

  -- Broken rules, selected by the FAULT variable of the Makefile.
  FAULT_NONE : 0;
  FAULT_LATE_RESERVE : 1;
  FAULT_SPLIT_COUNTER : 2;
  FAULT_DONE_AT_EMPTY : 3;
  FAULT : FAULT_NONE;

type
  Site : 0..SITES-1;
  Slot : 0..SLOTS-1;
  SlotState : enum { FREE, RESERVED, FILLED };

var
  -- halo slot table and buffer
  slot_state : array [Slot] of SlotState;
  slot_site : array [Slot] of Site;
  slot_data : array [Slot] of Site;
  slot_age : array [Slot] of 0..LATENCY;
  slot_sent : array [Slot] of boolean;

  -- request issue
  requests : 0..SITES;
  pick_valid : boolean;
  pick_slot : Slot;
  request_valid : boolean;
  request_slot : Slot;

  -- xb_in register
  in_valid : boolean;
  in_slot : Slot;
  in_site : Site;

  -- engine
  site : 0..SITES;
  reserved : boolean;
  read_valid : boolean;
  read_slot : Slot;
  read_site : Site;
  results : 0..RESERVE;

  -- write-back buffer and xb_wb_out register
  free : 0..CAPACITY;
  filled : 0..CAPACITY;
  out_valid : boolean;
  left : 0..SITES*RESERVE;
  done : boolean;

startstate "sweep start"
begin
  for s : Slot do
    slot_state[s] := FREE;
    undefine slot_site[s];
    undefine slot_data[s];
    undefine slot_age[s];
    slot_sent[s] := false;
  end;
  requests := 0;
  pick_valid := false;
  undefine pick_slot;
  request_valid := false;
  undefine request_slot;
  in_valid := false;
  undefine in_slot;
  undefine in_site;
  site := 0;
  reserved := false;
  read_valid := false;
  undefine read_slot;
  undefine read_site;
  results := 0;
  free := CAPACITY;
  filled := 0;
  out_valid := false;
  left := 0;
  done := false;
end;

function first_free() : Slot;
var chosen : Slot;
begin
  for s : Slot do
    if slot_state[SLOTS-1-s] = FREE then
      chosen := SLOTS-1-s;
    endif;
  end;
  return chosen;
end;

function some_free() : boolean;
begin
  return exists s : Slot do slot_state[s] = FREE endexists;
end;

-- One rule is one core_clk cycle. The ruleset picks the inputs: which
-- outstanding request is answered (SLOTS for none), xb_req_out_ready and
-- xb_wb_out_ready.
ruleset answer : 0..SLOTS; request_ready : boolean; wb_ready : boolean do
  rule "clock"
    !done
    & (answer = SLOTS
       | (slot_sent[answer] & slot_age[answer] = LATENCY
          & !(request_valid & request_slot = answer)))
  ==>
  var next_state : array [Slot] of SlotState;
  var next_free : 0..CAPACITY;
  var start : boolean;
  var drain : boolean;
  var chosen : Slot;
  begin
    next_state := slot_state;
    next_free := free;

    -- age requests in flight
    for s : Slot do
      if slot_sent[s] & slot_age[s] < LATENCY then
        slot_age[s] := slot_age[s] + 1;
      endif;
    end;

    -- write a response into its slot
    if in_valid then
      assert slot_state[in_slot] = RESERVED "response to a slot that is not reserved";
      assert slot_site[in_slot] = in_site "response for another site's slot";
      slot_data[in_slot] := in_site;
      next_state[in_slot] := FILLED;
      in_valid := false;
      undefine in_slot;
      undefine in_site;
    endif;

    -- take a response from the crossbar
    if answer != SLOTS then
      in_valid := true;
      in_slot := answer;
      in_site := slot_site[answer];
      slot_sent[answer] := false;
      undefine slot_age[answer];
    endif;

    -- hand the request to xb_req_out
    if request_valid & request_ready then
      slot_sent[request_slot] := true;
      slot_age[request_slot] := 0;
      request_valid := false;
      undefine request_slot;
    endif;

    -- pick a slot for the next request
    if FAULT = FAULT_LATE_RESERVE then
      if pick_valid & !request_valid then
        assert slot_state[pick_slot] = FREE "one slot picked for two requests";
        next_state[pick_slot] := RESERVED;
        slot_site[pick_slot] := requests - 1;
        request_valid := true;
        request_slot := pick_slot;
        pick_valid := false;
        undefine pick_slot;
      endif;
      if !pick_valid & requests < SITES & some_free() then
        pick_valid := true;
        pick_slot := first_free();
        requests := requests + 1;
      endif;
    elsif !request_valid & requests < SITES & some_free() then
      chosen := first_free();
      next_state[chosen] := RESERVED;
      slot_site[chosen] := requests;
      request_valid := true;
      request_slot := chosen;
      requests := requests + 1;
    endif;

    -- capture the halo read into the operand register
    if read_valid then
      assert slot_data[read_slot] = read_site "halo read returned another site's link";
      next_state[read_slot] := FREE;
      undefine slot_site[read_slot];
      undefine slot_data[read_slot];
      results := RESERVE;
      read_valid := false;
      undefine read_slot;
      undefine read_site;
    endif;

    -- issue the halo read once the site holds its write-back entries
    start := false;
    if site < SITES & !reserved & free >= RESERVE then
      start := true;
      reserved := true;
    endif;
    if reserved & !read_valid & results = 0 then
      for s : Slot do
        if slot_state[s] = FILLED & slot_site[s] = site & !read_valid then
          read_valid := true;
          read_slot := s;
          read_site := site;
        endif;
      end;
      if read_valid then
        reserved := false;
        site := site + 1;
      endif;
    endif;

    -- write one result into a reserved entry
    if results > 0 then
      assert filled < CAPACITY "write-back buffer overflow";
      filled := filled + 1;
      results := results - 1;
    endif;

    -- drain through xb_wb_out
    drain := false;
    if out_valid & wb_ready then
      out_valid := false;
      left := left + 1;
      drain := true;
    endif;
    if !out_valid & filled > 0 then
      out_valid := true;
      filled := filled - 1;
    endif;

    -- update the free count
    if FAULT = FAULT_SPLIT_COUNTER then
      if drain then
        next_free := free + 1;
      elsif start then
        next_free := free - RESERVE;
      endif;
    else
      if start then
        next_free := next_free - RESERVE;
      endif;
      if drain then
        next_free := next_free + 1;
      endif;
    endif;
    free := next_free;
    slot_state := next_state;

    -- report ctl_done
    if site = SITES & results = 0 & !read_valid & filled = 0
       & (!out_valid | FAULT = FAULT_DONE_AT_EMPTY) then
      done := true;
    endif;
  end;
end;

rule "sweep complete"
  done
==>
begin
end;

invariant "done only after every smeared link has left"
  done -> left = SITES*RESERVE;

invariant "entries in use stay within the buffer"
  free + filled + (out_valid ? 1 : 0) + results + (reserved ? RESERVE : 0)
    + (read_valid ? RESERVE : 0) = CAPACITY;

liveness "every sweep completes"
  done;
