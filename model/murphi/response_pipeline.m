-- Blackcap-MDC response pipeline

const
  TAGS: 2;
  SLOTS: 2;
  BEATS: 2;
  RD_CREDITS: 2;
  RSP_CREDITS: 2;

  -- 0 as specified. 1 returns a tag to the pool at capture, before its
  -- tracker lookup. 2 lets a read leave at the edge where the core reset
  -- asserts and takes the stale marks from the tags in flight before it.
  VARIANT: 0;

type
  tag_t: 0..TAGS-1;
  tag_input_t: 0..TAGS;
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  length_t: 1..BEATS;
  length_input_t: 0..BEATS;
  count_t: 0..BEATS;
  occupancy_t: 0..SLOTS;
  credit_t: -1..64;

  phase_t: enum { FREE, RUN, DONE };

  owner_t: record
    slot: slot_t;
    beat: beat_t;
  end;

  capture_t: record
    valid: boolean;
    tag: tag_t;
  end;

  lookup_t: record
    valid: boolean;
    slot: slot_t;
  end;

  event_t: record
    valid: boolean;
    slot: slot_t;
  end;

var
  -- noc_port link state
  in_flight: array [tag_t] of boolean;
  stale: array [tag_t] of boolean;
  rd_credits: credit_t;
  rsp_credit_out: boolean;

  -- response pipeline, edges 1 to 7
  captured: capture_t;
  steer: array [2..7] of lookup_t;

  -- txn_tracker
  entry: array [tag_t] of owner_t;
  outstanding: array [slot_t] of count_t;
  ld_issued: array [slot_t] of boolean;
  ld_done: event_t;
  link_flag: boolean;

  -- agu_load
  agu_busy: boolean;
  agu_slot: slot_t;
  agu_left: count_t;
  issued_event: event_t;

  -- thread_seq, one thread
  phase: array [slot_t] of phase_t;
  length: array [slot_t] of length_t;
  seq_issued: array [slot_t] of boolean;
  oldest: slot_t;

  -- router stop and network
  rd_owed: credit_t;
  rsp_credits: credit_t;
  in_network: array [tag_t] of boolean;
  read_owner: array [tag_t] of owner_t;
  read_before_reset: array [tag_t] of boolean;

  -- checker
  retired: array [slot_t] of count_t;
  resets_open: boolean;

function occupancy(): occupancy_t;
var n: occupancy_t;
begin
  n := 0;
  for s: slot_t do
    if phase[s] != FREE then n := n + 1; end;
  end;
  return n;
end;

function pool_free(x: tag_t): boolean;
begin
  if VARIANT = 1 then return !in_flight[x]; end;
  return !in_flight[x] & !(captured.valid & captured.tag = x);
end;

function free_tag(): tag_input_t;
begin
  for x: tag_t do
    if pool_free(x) then return x; end;
  end;
  return TAGS;
end;

function sent(s: slot_t): count_t;
begin
  if agu_busy & agu_slot = s then return length[s] - agu_left; end;
  return length[s];
end;

function start_allowed(len: length_input_t; overlap: boolean): boolean;
var previous: slot_t;
begin
  if len = 0 then return !overlap; end;
  if occupancy() = SLOTS | agu_busy then return false; end;
  if occupancy() = 0 then return true; end;
  previous := (oldest + occupancy() - 1) % SLOTS;
  return seq_issued[previous] & (!overlap | phase[previous] = DONE);
end;

procedure clear_slot(s: slot_t);
begin
  phase[s] := FREE;
  undefine length[s];
  seq_issued[s] := false;
  ld_issued[s] := false;
  outstanding[s] := 0;
  retired[s] := 0;
end;

procedure clear_steer();
begin
  for k: 2..7 do
    steer[k].valid := false;
    undefine steer[k].slot;
  end;
end;

startstate "after noc_rst_n"
begin
  for x: tag_t do
    in_flight[x] := false;
    stale[x] := false;
    undefine entry[x];
    in_network[x] := false;
    undefine read_owner[x];
    read_before_reset[x] := false;
  end;
  rd_credits := 0;
  rsp_credit_out := false;
  captured.valid := false;
  undefine captured.tag;
  clear_steer();
  ld_done.valid := false;
  undefine ld_done.slot;
  link_flag := false;
  agu_busy := false;
  undefine agu_slot;
  agu_left := 0;
  issued_event.valid := false;
  undefine issued_event.slot;
  for s: slot_t do clear_slot(s); end;
  oldest := 0;
  rd_owed := RD_CREDITS;
  rsp_credits := RSP_CREDITS;
  resets_open := true;
end;

-- One rising edge of core_clk. The inputs are the response tag at the pins
-- (TAGS for none), a read credit pulse, the length of a descriptor that
-- thread_seq starts (0 for none) with its overlap, and the core reset.

ruleset rsp: tag_input_t; pulse: boolean; len: length_input_t; overlap: boolean; reset: boolean do
  rule "core_clk edge"
    (rsp = TAGS | (in_network[rsp] & rsp_credits > 0)) &
    (!pulse | rd_owed > 0) &
    (!reset | resets_open) &
    start_allowed(len, overlap) &
    (!reset | len = 0)
  ==>
  var
    issue_tag: tag_input_t;
    issue: boolean;
    finish: boolean;
    done_slot: slot_t;
    done_now: boolean;
    done_in: event_t;
    issued_in: event_t;
    old_capture: capture_t;
    retire: lookup_t;
    old_in_flight: array [tag_t] of boolean;
    s: slot_t;
  begin
    -- sample the state before the edge
    issue_tag := free_tag();
    issue := agu_busy & agu_left > 0 & rd_credits > 0 & issue_tag != TAGS &
             (!reset | VARIANT = 2);
    finish := issue & agu_left = 1;
    done_now := false;
    for k: slot_t do
      if ld_issued[k] & outstanding[k] = 0 & !done_now then
        done_now := true;
        done_slot := k;
      end;
    end;
    done_in := ld_done;
    issued_in := issued_event;
    old_capture := captured;
    retire := steer[7];
    old_in_flight := in_flight;

    -- return the response credit of the last beat
    if rsp_credit_out then rsp_credits := rsp_credits + 1; end;
    rsp_credit_out := rsp != TAGS;

    -- edge 1: capture, free the tag, drop stale and unknown tags
    captured.valid := false;
    undefine captured.tag;
    if rsp != TAGS then
      rsp_credits := rsp_credits - 1;
      if !in_flight[rsp] then
        link_flag := true;
      elsif stale[rsp] then
        stale[rsp] := false;
        in_flight[rsp] := false;
      else
        captured.valid := true;
        captured.tag := rsp;
        in_flight[rsp] := false;
      end;
      in_network[rsp] := false;
    end;

    -- edges 7 to 3: shift the steered beat toward the SRAM
    for k := 7 to 4 by -1 do steer[k] := steer[k - 1]; end;
    steer[3] := steer[2];

    -- edge 2: read the tracker entry of the captured tag
    steer[2].valid := false;
    undefine steer[2].slot;
    if old_capture.valid then
      assert !isundefined(entry[old_capture.tag].slot) "tracker entry read for a tag without a read";
      assert !(issue & issue_tag = old_capture.tag) "tracker entry read and written at one edge";
      assert !read_before_reset[old_capture.tag] "beat of a read from before the core reset steered";
      assert entry[old_capture.tag] = read_owner[old_capture.tag] "beat steered by the entry of another read";
      steer[2].valid := true;
      steer[2].slot := entry[old_capture.tag].slot;
      undefine entry[old_capture.tag];
      undefine read_owner[old_capture.tag];
    end;

    -- edge 8: write the SRAM and retire the beat
    if retire.valid then
      assert phase[retire.slot] = RUN "beat retired for a slot without a running load";
      assert outstanding[retire.slot] > 0 "outstanding count below zero";
      outstanding[retire.slot] := outstanding[retire.slot] - 1;
      retired[retire.slot] := retired[retire.slot] + 1;
    end;

    -- send a read with a tag from the pool
    if issue then
      assert !in_network[issue_tag] "tag in two reads";
      rd_credits := rd_credits - 1;
      rd_owed := rd_owed + 1;
      in_flight[issue_tag] := true;
      entry[issue_tag].slot := agu_slot;
      entry[issue_tag].beat := length[agu_slot] - agu_left;
      in_network[issue_tag] := true;
      read_owner[issue_tag] := entry[issue_tag];
      read_before_reset[issue_tag] := false;
      outstanding[agu_slot] := outstanding[agu_slot] + 1;
      agu_left := agu_left - 1;
    end;

    -- raise ld_issued with the last read
    issued_event.valid := finish;
    if finish then
      issued_event.slot := agu_slot;
      agu_busy := false;
      undefine agu_slot;
    else
      undefine issued_event.slot;
    end;
    if issued_in.valid then
      ld_issued[issued_in.slot] := true;
      seq_issued[issued_in.slot] := true;
    end;

    -- take a read credit pulse
    if pulse then
      rd_owed := rd_owed - 1;
      rd_credits := rd_credits + 1;
    end;

    -- signal ld_done once issued and every beat retired
    ld_done.valid := done_now;
    if done_now then
      assert retired[done_slot] = length[done_slot] "load done before its last beat retired";
      ld_done.slot := done_slot;
      ld_issued[done_slot] := false;
    else
      undefine ld_done.slot;
    end;

    -- count completions in order
    if done_in.valid then
      assert phase[done_in.slot] = RUN "ld_done for a slot without a running load";
      phase[done_in.slot] := DONE;
    end;
    if phase[oldest] = DONE then
      clear_slot(oldest);
      oldest := (oldest + 1) % SLOTS;
    end;

    -- start a descriptor
    if len != 0 then
      s := (oldest + occupancy()) % SLOTS;
      phase[s] := RUN;
      length[s] := len;
      retired[s] := 0;
      agu_busy := true;
      agu_slot := s;
      agu_left := len;
    end;

    -- core reset: keep the link state, mark the tags in flight stale and
    -- drop the beat captured at this edge
    if reset then
      for x: tag_t do
        if VARIANT = 2 then
          stale[x] := stale[x] | (old_in_flight[x] & in_flight[x]);
        else
          stale[x] := in_flight[x];
        end;
        if stale[x] then undefine entry[x]; end;
        if in_network[x] then read_before_reset[x] := true; end;
      end;
      captured.valid := false;
      undefine captured.tag;
      clear_steer();
      for k: slot_t do clear_slot(k); end;
      oldest := 0;
      agu_busy := false;
      undefine agu_slot;
      agu_left := 0;
      issued_event.valid := false;
      undefine issued_event.slot;
      ld_done.valid := false;
      undefine ld_done.slot;
      link_flag := false;
    end;
  end;
end;

-- Stop resetting, so idle must be reached by the traffic alone.
rule "close reset window"
  resets_open
==>
begin
  resets_open := false;
end;

-- Ownership

invariant "a stale tag is in flight"
  forall x: tag_t do stale[x] -> in_flight[x] endforall;

invariant "a tag in flight has its read in the network"
  forall x: tag_t do in_flight[x] = in_network[x] endforall;

invariant "no response for a tag not in flight"
  !link_flag;

-- Order

invariant "outstanding count matches the beats in flight"
  forall s: slot_t do
    phase[s] != RUN | outstanding[s] = sent(s) - retired[s]
  endforall;

invariant "a done load has retired every beat"
  forall s: slot_t do
    phase[s] = DONE -> retired[s] = length[s] & !(agu_busy & agu_slot = s)
  endforall;

-- Credits

invariant "read credits within 0 and the maximum"
  rd_credits >= 0 & rd_credits <= RD_CREDITS & rd_credits + rd_owed = RD_CREDITS;

invariant "response credits within 0 and the maximum"
  rsp_credits >= 0 & rsp_credits <= RSP_CREDITS &
  rsp_credits + (rsp_credit_out ? 1 : 0) = RSP_CREDITS;

-- Deadlock freedom

liveness "return to idle with all credits home"
  occupancy() = 0 & !agu_busy & !captured.valid &
  forall k: 2..7 do !steer[k].valid endforall &
  forall x: tag_t do !in_flight[x] endforall &
  rd_credits = RD_CREDITS & rsp_credits = RSP_CREDITS;
