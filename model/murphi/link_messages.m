-- Blackcap-MDC link messages

const
  TAGS: 3;
  THREADS: 2;
  SLOTS: 1;
  BEATS: 2;
  RD_CREDITS: 2;
  WR_CREDITS: 1;
  RSP_CREDITS: 2;

  -- Set to false to let noc_rst_n fall with reads still in the network.
  NOC_RESET_RULE: true;

type
  tag_t: scalarset(TAGS);
  thread_t: scalarset(THREADS);
  slot_t: 0..SLOTS-1;
  length_t: 1..BEATS;
  count_t: 0..BEATS;
  occupancy_t: 0..SLOTS;
  credit_t: -1..64;

  kind_t: enum { LOAD, STORE };
  phase_t: enum { FREE, ISSUING, ISSUED, DONE };
  place_t: enum { NONE, MEMORY };

  owner_t: record
    thread: thread_t;
    slot: slot_t;
  end;

  desc_t: record
    phase: phase_t;
    kind: kind_t;
    length: length_t;
    sent: count_t;
    retired: count_t;
  end;

var
  -- thread sequencer
  desc: array [thread_t] of array [slot_t] of desc_t;
  oldest: array [thread_t] of slot_t;

  -- transaction tracker
  entry: array [tag_t] of owner_t;
  outstanding: array [thread_t] of array [slot_t] of count_t;
  link_flag: boolean;

  -- link state, kept through a core reset
  in_flight: array [tag_t] of boolean;
  stale: array [tag_t] of boolean;
  rd_credits: credit_t;
  wr_credits: credit_t;
  rsp_return: credit_t;

  -- router stop and network
  rd_owed: credit_t;
  wr_owed: credit_t;
  rsp_credits: credit_t;
  read: array [tag_t] of place_t;
  read_owner: array [tag_t] of owner_t;
  old_read: array [tag_t] of boolean;

  -- checker
  resets_open: boolean;

function occupancy(t: thread_t): occupancy_t;
var n: occupancy_t;
begin
  n := 0;
  for s: slot_t do
    if desc[t][s].phase != FREE then n := n + 1; end;
  end;
  return n;
end;

procedure clear_slot(t: thread_t; s: slot_t);
begin
  desc[t][s].phase := FREE;
  undefine desc[t][s].kind;
  undefine desc[t][s].length;
  undefine desc[t][s].sent;
  undefine desc[t][s].retired;
  outstanding[t][s] := 0;
end;

procedure core_reset();
begin
  -- discard descriptors and tracker entries
  for t: thread_t do
    for s: slot_t do clear_slot(t, s); end;
    oldest[t] := 0;
  end;
  for x: tag_t do undefine entry[x]; end;
  link_flag := false;

  -- mark every read still in flight as stale
  for x: tag_t do stale[x] := in_flight[x]; end;
end;

procedure noc_reset();
begin
  core_reset();

  -- clear the link state
  for x: tag_t do
    in_flight[x] := false;
    stale[x] := false;
  end;
  rd_credits := 0;
  wr_credits := 0;
  rsp_return := 0;

  -- reset the router stop
  rd_owed := RD_CREDITS;
  wr_owed := WR_CREDITS;
  rsp_credits := RSP_CREDITS;

  -- keep the reads that the memory still has to answer
  for x: tag_t do
    if read[x] = MEMORY then old_read[x] := true; end;
    read[x] := NONE;
    undefine read_owner[x];
  end;
end;

procedure capture(x: tag_t; from_old_read: boolean);
var t: thread_t; s: slot_t;
begin
  -- return the response credit
  rsp_return := rsp_return + 1;

  -- drop a response for a tag not in flight
  if !in_flight[x] then
    link_flag := true;

  -- drop a stale response and free its tag
  elsif stale[x] then
    stale[x] := false;
    in_flight[x] := false;

  -- steer by the tracker entry and retire the beat
  else
    assert !from_old_read "stale response steered by the entry of a reused tag";
    assert entry[x] = read_owner[x] "beat steered by the entry of another read";
    t := entry[x].thread;
    s := entry[x].slot;
    assert desc[t][s].phase = ISSUING | desc[t][s].phase = ISSUED "beat for a slot without a running load";
    assert outstanding[t][s] > 0 "outstanding count below zero";
    outstanding[t][s] := outstanding[t][s] - 1;
    desc[t][s].retired := desc[t][s].retired + 1;
    in_flight[x] := false;
    undefine entry[x];
  end;
end;

startstate "power-up"
begin
  for x: tag_t do
    read[x] := NONE;
    undefine read_owner[x];
    old_read[x] := false;
    in_flight[x] := false;
  end;
  noc_reset();
  resets_open := true;
end;

-- Descriptor start

ruleset t: thread_t; kind: kind_t; length: length_t; overlap: boolean do
  rule "start descriptor"
    occupancy(t) < SLOTS
  ==>
  var s: slot_t; previous: slot_t; n: occupancy_t;
  begin
    n := occupancy(t);
    s := (oldest[t] + n) % SLOTS;

    -- wait for the previous descriptor of the thread
    if n > 0 then
      previous := (s + SLOTS - 1) % SLOTS;
      if desc[t][previous].phase = ISSUING then return; end;
      if kind = STORE | desc[t][previous].kind = STORE | overlap then
        if desc[t][previous].phase != DONE then return; end;
      end;
    end;

    desc[t][s].phase := ISSUING;
    desc[t][s].kind := kind;
    desc[t][s].length := length;
    desc[t][s].sent := 0;
    desc[t][s].retired := 0;
    outstanding[t][s] := 0;
  end;
end;

-- Request link

ruleset t: thread_t; s: slot_t do
  ruleset x: tag_t do
    rule "send read"
      desc[t][s].phase = ISSUING & desc[t][s].kind = LOAD &
      rd_credits > 0 & !in_flight[x]
    ==>
    begin
      -- take a credit and a free tag, and write the entry
      rd_credits := rd_credits - 1;
      in_flight[x] := true;
      entry[x].thread := t;
      entry[x].slot := s;
      outstanding[t][s] := outstanding[t][s] + 1;

      -- pass the read through the router stop, which frees its buffer
      assert read[x] = NONE "tag sent twice";
      read[x] := MEMORY;
      read_owner[x] := entry[x];
      rd_owed := rd_owed + 1;

      desc[t][s].sent := desc[t][s].sent + 1;
      if desc[t][s].sent = desc[t][s].length then
        desc[t][s].phase := ISSUED;
      end;
    end;
  end;

  rule "send write beat"
    desc[t][s].phase = ISSUING & desc[t][s].kind = STORE & wr_credits > 0
  ==>
  begin
    wr_credits := wr_credits - 1;
    wr_owed := wr_owed + 1;

    -- complete the store with its last write beat
    desc[t][s].sent := desc[t][s].sent + 1;
    if desc[t][s].sent = desc[t][s].length then
      desc[t][s].phase := DONE;
    end;
  end;

  rule "load done"
    desc[t][s].phase = ISSUED & outstanding[t][s] = 0
  ==>
  begin
    assert desc[t][s].retired = desc[t][s].length "load done before its last beat retired";
    desc[t][s].phase := DONE;
  end;
end;

ruleset t: thread_t do
  rule "count completion"
    desc[t][oldest[t]].phase = DONE
  ==>
  begin
    clear_slot(t, oldest[t]);
    oldest[t] := (oldest[t] + 1) % SLOTS;
  end;
end;

-- Router stop

ruleset x: tag_t do
  rule "memory answers read"
    read[x] = MEMORY & rsp_credits > 0
  ==>
  begin
    rsp_credits := rsp_credits - 1;
    capture(x, false);
    read[x] := NONE;
    undefine read_owner[x];
  end;

  rule "memory answers read from before noc_rst_n"
    old_read[x] & rsp_credits > 0
  ==>
  begin
    rsp_credits := rsp_credits - 1;
    old_read[x] := false;
    capture(x, true);
  end;
end;

rule "router returns read credit"
  rd_owed > 0
==>
begin
  rd_owed := rd_owed - 1;
  rd_credits := rd_credits + 1;
end;

rule "router returns write credit"
  wr_owed > 0
==>
begin
  wr_owed := wr_owed - 1;
  wr_credits := wr_credits + 1;
end;

rule "router takes response credit"
  rsp_return > 0
==>
begin
  rsp_return := rsp_return - 1;
  rsp_credits := rsp_credits + 1;
end;

-- Resets

rule "core_rst_n"
  resets_open
==>
begin
  core_reset();
end;

rule "noc_rst_n"
  resets_open &
  (!NOC_RESET_RULE | forall x: tag_t do read[x] != MEMORY endforall)
==>
begin
  noc_reset();
end;

-- Stop resetting, so idle must be reached by the traffic alone.
rule "close reset window"
  resets_open
==>
begin
  resets_open := false;
end;

-- Ownership

invariant "a tag is in exactly one read"
  forall x: tag_t do
    (read[x] != NONE -> in_flight[x]) &
    (in_flight[x] & !stale[x] -> !isundefined(entry[x].thread))
  endforall;

invariant "a stale tag is in flight"
  forall x: tag_t do stale[x] -> in_flight[x] endforall;

invariant "no response for a tag not in flight"
  NOC_RESET_RULE -> !link_flag;

-- Order

invariant "outstanding count matches the beats in flight"
  forall t: thread_t do forall s: slot_t do
    desc[t][s].phase = FREE |
    desc[t][s].kind = STORE |
    outstanding[t][s] = desc[t][s].sent - desc[t][s].retired
  endforall endforall;

invariant "a done load has retired every beat"
  forall t: thread_t do forall s: slot_t do
    desc[t][s].phase = DONE & desc[t][s].kind = LOAD ->
      desc[t][s].retired = desc[t][s].length
  endforall endforall;

-- Credits

invariant "read credits within 0 and the maximum"
  rd_credits >= 0 & rd_credits <= RD_CREDITS;

invariant "write credits within 0 and the maximum"
  wr_credits >= 0 & wr_credits <= WR_CREDITS;

invariant "response credits within 0 and the maximum"
  rsp_credits >= 0 & rsp_credits <= RSP_CREDITS &
  rsp_return >= 0 & rsp_return <= RSP_CREDITS;

invariant "read credits conserved"
  rd_credits + rd_owed = RD_CREDITS;

invariant "write credits conserved"
  wr_credits + wr_owed = WR_CREDITS;

invariant "response credits conserved"
  rsp_credits + rsp_return = RSP_CREDITS;

-- Deadlock freedom

liveness "return to idle with all credits home"
  forall t: thread_t do forall s: slot_t do desc[t][s].phase = FREE endforall endforall &
  forall x: tag_t do !in_flight[x] & read[x] = NONE & !old_read[x] endforall &
  rd_credits = RD_CREDITS & wr_credits = WR_CREDITS & rsp_credits = RSP_CREDITS;
