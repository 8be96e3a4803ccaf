-- context state of one index, clock cycle by clock cycle
--
-- Rule "clk_core edge" advances every clk_core register at once. pclk side
-- actions, the power manager and the resets fire between edges, since their
-- clocks are asynchronous. Each key slot has two words (key, IV with half of
-- the connection ID). The engines are not modelled: in every cycle one may
-- or may not be free, and a mask may or may not have returned. FAULT selects
-- one broken rule for the self-check of the make target and is 0 in the
-- checked model.

const
  FAULT: 0;
  MAX_NUMBER: 2;
  MAX_KEY: 4;
  MAX_GENERATION: 1;
  MAX_OPERATIONS: 1;
  ENTRIES: 4;
  INSTALL_WRITES: 4;

type
  number_t: 0..MAX_NUMBER;
  key_t: 0..MAX_KEY;
  generation_t: 0..MAX_GENERATION;
  connection_t: 0..1;
  slot_t: 0..1;
  word_t: 0..1;
  entry_index_t: 0..ENTRIES-1;
  step_t: 0..INSTALL_WRITES;

  context_t: record
    valid: boolean;
    largest: number_t;
    phase: slot_t;
    id: array [slot_t] of connection_t;
    key: array [slot_t] of array [word_t] of key_t;
    generation: generation_t;
  end;

  -- LOOKUP: lookup_valid out of the partition, SRAMs read at the end of the cycle
  -- RESPONSE: SRAM outputs at the partition's pins
  -- CHECK: front stage, ID check done, mask request low
  -- REQUEST: front stage, mask request high
  -- MIDDLE: mask job issued, nonce not yet formed
  -- BACK: nonce formed, last job not yet issued
  -- EGRESS: packet information only, waiting for the tag result
  -- OFFERED: writeback_valid high
  entry_stage_t: enum { FREE, LOOKUP, RESPONSE, CHECK, REQUEST, MIDDLE, BACK, EGRESS, OFFERED };

  entry_t: record
    stage: entry_stage_t;
    hit: boolean;
    cancelled: boolean;
    id: connection_t;
    number: number_t;
    phase: slot_t;
    generation: generation_t;
  end;

  writeback_t: record
    full: boolean;
    id: connection_t;
    number: number_t;
    phase: slot_t;
    generation: generation_t;
  end;

  job_t: enum { NONE, WRITEBACK, WRITE_WORD, CLEAR_VALID, SET_VALID, CONTROL };
  engine_t: enum { IDLE, READ, HOLD, WRITE };

  command_t: record
    kind: job_t;
    slot: slot_t;
    word: word_t;
    value: key_t;
    id: connection_t;
    generation: generation_t;
  end;

  software_t: enum { READY, CLEARING, INSTALLING, SETTING, UPDATING };
  sequencer_t: enum { RUN, DRAIN, OFF, OPEN };

var
  -- SRAM contents
  context: context_t;

  -- partition
  entry: array [entry_index_t] of entry_t;
  cancel_in: boolean;
  cancel_pending: boolean;
  cancel_done: boolean;
  idle: boolean;

  -- context store
  writeback: writeback_t;
  engine: engine_t;
  job: job_t;
  job_writeback: writeback_t;
  job_command: command_t;
  held: context_t;
  clear_waiting: boolean;
  cancel_out: boolean;
  stale_state: context_t;

  -- clk_core side of the crossing
  request_sync: array [0..1] of boolean;
  command_taken: boolean;
  acknowledge: boolean;
  report: boolean;
  taken_tag: boolean;
  acknowledge_tag: boolean;

  -- pclk side of the crossing
  request: boolean;
  request_pending: boolean;
  request_toggle: boolean;
  acknowledge_seen: boolean;
  acknowledge_tag_seen: boolean;
  busy: boolean;
  command: command_t;

  -- sequencer
  sequencer: sequencer_t;
  iso_en: boolean;
  sw_rst: boolean;
  power_request: boolean;
  power_acknowledge: boolean;

  -- software and sender
  software: software_t;
  software_step: step_t;
  software_operations: 0..MAX_OPERATIONS;
  next_key: 0..MAX_KEY+1;
  new_id: connection_t;
  new_key: array [slot_t] of key_t;
  last_installed_slot: slot_t;

  sender_id: connection_t;
  sender_generation: generation_t;
  sender_phase: slot_t;
  sender_number: 0..MAX_NUMBER+1;
  sender_key: array [slot_t] of key_t;

  -- checks
  expected_largest: number_t;
  last_number: number_t;
  resets_allowed: boolean;

function id_matches(id: connection_t): boolean;
begin
  return context.valid & context.id[0] = id & context.id[1] = id;
end;

-- clk_core runs at least eight times faster than pclk, so the clk_core side
-- has seen a request fall before software can write the next command.
function request_settled(): boolean;
begin
  return !request_sync[0] & !request_sync[1];
end;

function in_stage(stage: entry_stage_t): boolean;
begin
  return exists e: entry_index_t do entry[e].stage = stage end;
end;

function entries_taken(): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_index_t do
    if entry[e].stage != FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- choices that change nothing are not offered, to keep the rule count down
function lookup_possible(): boolean;
begin
  return !sw_rst & sequencer = RUN & sender_number <= MAX_NUMBER & entries_taken() < ENTRIES
    & !in_stage(LOOKUP) & !in_stage(RESPONSE) & !in_stage(CHECK) & !in_stage(REQUEST);
end;

function entries_free(): boolean;
begin
  return forall e: entry_index_t do entry[e].stage = FREE end;
end;

procedure free_entry(e: entry_index_t);
begin
  entry[e].stage := FREE;
  undefine entry[e].hit;
  undefine entry[e].cancelled;
  undefine entry[e].id;
  undefine entry[e].number;
  undefine entry[e].phase;
  undefine entry[e].generation;
end;

-- Fields that a packet without a write-back never uses again are undefined,
-- so that such packets differ only in their stage.
procedure forget_packet(e: entry_index_t);
begin
  undefine entry[e].cancelled;
  undefine entry[e].id;
  undefine entry[e].number;
  undefine entry[e].phase;
  undefine entry[e].generation;
end;

procedure cancel_entry(e: entry_index_t);
begin
  forget_packet(e);
  entry[e].cancelled := true;
end;

-- The packet information is kept as a queue with the oldest packet in entry
-- 0, because the slot that holds a packet makes no difference at one index.
procedure retire_head();
begin
  for e: entry_index_t do
    if e < ENTRIES - 1 then
      entry[e] := entry[e + 1];
    end;
  end;
  free_entry(ENTRIES - 1);
end;

procedure empty_writeback(var w: writeback_t);
begin
  w.full := false;
  undefine w.id;
  undefine w.number;
  undefine w.phase;
  undefine w.generation;
end;

procedure reset_partition();
begin
  for e: entry_index_t do
    free_entry(e);
  end;
  cancel_in := false;
  cancel_pending := false;
  cancel_done := false;
  idle := true;
end;

procedure write_state(valid: boolean; largest: number_t; phase: slot_t);
begin
  if context.valid & valid then
    assert largest >= context.largest "stored largest number decreased";
  end;
  context.valid := valid;
  context.largest := largest;
  context.phase := phase;
end;

procedure finish_job();
begin
  engine := IDLE;
  job := NONE;
  empty_writeback(job_writeback);
  undefine job_command;
  undefine held;
end;

procedure acknowledge_command();
begin
  if report then
    acknowledge := true;
    acknowledge_tag := taken_tag;
  end;
end;

procedure issue(kind: job_t);
begin
  assert !busy "command written while busy";
  undefine command;
  command.kind := kind;
  busy := true;
  request_pending := true;
end;

startstate "installed"
begin
  context.valid := true;
  context.largest := 0;
  context.phase := 0;
  context.id[0] := 0;
  context.id[1] := 0;
  for w: word_t do
    context.key[0][w] := 0;
    context.key[1][w] := 1;
  end;
  context.generation := 0;

  reset_partition();

  empty_writeback(writeback);
  engine := IDLE;
  job := NONE;
  empty_writeback(job_writeback);
  undefine job_command;
  undefine held;
  clear_waiting := false;
  cancel_out := false;
  undefine stale_state;

  request_sync[0] := false;
  request_sync[1] := false;
  command_taken := false;
  acknowledge := false;
  report := false;
  taken_tag := false;
  acknowledge_tag := false;

  request := false;
  request_pending := false;
  request_toggle := false;
  acknowledge_seen := false;
  acknowledge_tag_seen := false;
  busy := false;
  undefine command;

  sequencer := RUN;
  iso_en := false;
  sw_rst := false;
  power_request := false;
  power_acknowledge := false;

  software := READY;
  software_step := 0;
  software_operations := 0;
  next_key := 2;
  undefine new_id;
  undefine new_key;
  last_installed_slot := 1;

  sender_id := 0;
  sender_generation := 0;
  sender_phase := 0;
  sender_number := 1;
  sender_key[0] := 0;
  sender_key[1] := 1;

  expected_largest := 0;
  last_number := 0;
  resets_allowed := true;
end;

-- clk_core

-- The mask job, the nonce and the last job exclude one another in a cycle,
-- so one choice stands for both a free engine and a returned mask.
ruleset start_lookup: boolean; advance: boolean; finish_packet: boolean do
  rule "clk_core edge"
    (!start_lookup | lookup_possible())
    & (!advance | !sw_rst & (in_stage(REQUEST) | in_stage(MIDDLE) | in_stage(BACK)))
    & (!finish_packet | !sw_rst & entry[0].stage = EGRESS)
  ==>
  var
    in_reset: boolean;
    lookup: boolean;
    front_full: boolean;
    middle_full: boolean;
    back_full: boolean;
    mask_issued: boolean;
    nonce_formed: boolean;
    last_issued: boolean;
    marked: boolean;
    offered: boolean;
    accepted: boolean;
    done_seen: boolean;
    command_seen: boolean;
    was_idle: boolean;
    was_waiting: boolean;
    match: boolean;
    intact: boolean;
    tail: 0..ENTRIES;
    next_cancel_out: boolean;
    next_cancel_done: boolean;
  begin
    -- signals of this cycle, from the registers before the edge
    in_reset := sw_rst;
    lookup := !iso_en & in_stage(LOOKUP);
    front_full := in_stage(LOOKUP) | in_stage(RESPONSE) | in_stage(CHECK) | in_stage(REQUEST);
    middle_full := in_stage(MIDDLE);
    back_full := in_stage(BACK);
    offered := !iso_en & !in_reset & entry[0].stage = OFFERED;
    accepted := offered & !writeback.full;
    done_seen := !iso_en & cancel_done;
    command_seen := request_sync[1] & !command_taken & !acknowledge;
    was_idle := idle;
    was_waiting := clear_waiting;

    -- context store engine; a lookup takes the SRAMs and stalls READ and WRITE
    next_cancel_out := false;
    switch engine
    case IDLE:
      if writeback.full then
        job := WRITEBACK;
        job_writeback := writeback;
        empty_writeback(writeback);
        engine := READ;
      elsif command_seen & !clear_waiting then
        command_taken := true;
        report := true;
        taken_tag := request_toggle;
        job := command.kind;
        job_command := command;
        if job = WRITE_WORD then
          engine := WRITE;
        elsif job = CONTROL then
          acknowledge_command();
          finish_job();
        else
          engine := READ;
        end;
      end;
    case READ:
      if !lookup then
        engine := HOLD;
        if job = CLEAR_VALID & FAULT = 3 then
          next_cancel_out := true;
        end;
      end;
    case HOLD:
      held := context;
      engine := WRITE;
    case WRITE:
      if !lookup then
        switch job
        case WRITEBACK:
          match := held.valid & held.id[0] = job_writeback.id & held.id[1] = job_writeback.id;
          if match then
            assert job_writeback.generation = context.generation
              "write-back reached a reinstalled connection";
            assert job_writeback.number > last_number "write-backs carried out out of order";
            last_number := job_writeback.number;
            if job_writeback.number > held.largest then
              write_state(true, job_writeback.number, job_writeback.phase);
              expected_largest := job_writeback.number;
            end;
          end;
        case WRITE_WORD:
          context.key[job_command.slot][job_command.word] := job_command.value;
          if job_command.word = 1 then
            context.id[job_command.slot] := job_command.id;
          end;
          acknowledge_command();
        case CLEAR_VALID:
          if FAULT = 4 then
            write_state(false, stale_state.largest, stale_state.phase);
          else
            write_state(false, held.largest, held.phase);
          end;
          if FAULT != 3 then
            next_cancel_out := true;
          end;
          clear_waiting := true;
        case SET_VALID:
          if !held.valid | FAULT = 6 then
            write_state(true, 0, 0);
            context.generation := job_command.generation;
            expected_largest := 0;
            last_number := 0;
          end;
          acknowledge_command();
        else
        end;
        finish_job();
      end;
    end;

    -- completion of CLEAR_VALID; a partition reset in the cycle of the state
    -- write does not count, because the cancel reaches the partition a cycle later
    if was_waiting then
      if done_seen | ((iso_en | in_reset) & FAULT != 7) then
        clear_waiting := false;
        acknowledge_command();
      end;
    elsif done_seen then
      error "cancel done without a cancel";
    end;

    -- partition
    if in_reset then
      reset_partition();
    else
      next_cancel_done := false;
      if cancel_pending & !exists e: entry_index_t do entry[e].stage = OFFERED & !accepted end then
        next_cancel_done := true;
        cancel_pending := false;
      end;

      -- While the mask request is raised, the job select shows the mask job
      -- and no other job is granted. The request is raised only when the middle
      -- stage is free or frees in that cycle, because the mask job cannot be
      -- granted into a full middle stage.
      nonce_formed := advance & middle_full & !back_full;
      mask_issued := advance & in_stage(REQUEST) & !middle_full;
      last_issued := advance & !in_stage(REQUEST) & back_full;

      for e: entry_index_t do
        marked := cancel_in & FAULT != 1
          & entry[e].stage != FREE & entry[e].stage != LOOKUP & entry[e].stage != OFFERED;
        if FAULT = 9 then
          marked := marked & entry[e].stage != RESPONSE & entry[e].stage != CHECK & entry[e].stage != REQUEST;
        end;
        if marked then
          if entry[e].hit then
            cancel_entry(e);
          end;
        end;

        switch entry[e].stage
        case LOOKUP:
          if lookup then
            entry[e].stage := RESPONSE;
            entry[e].hit := id_matches(entry[e].id);
            if entry[e].hit then
              intact := forall w: word_t do
                context.key[entry[e].phase][w] = sender_key[entry[e].phase]
              end;
              if context.generation = entry[e].generation then
                assert intact "packet of the installed connection read a torn or foreign key";
              end;
              entry[e].hit := intact;
            end;
            if entry[e].hit then
              entry[e].cancelled := false;
            else
              forget_packet(e);
            end;
          end;
        case RESPONSE:
          entry[e].stage := CHECK;
        case CHECK:
          if !entry[e].hit then
            entry[e].stage := EGRESS;
          elsif !middle_full | nonce_formed | FAULT = 10 then
            entry[e].stage := REQUEST;
          end;
        case REQUEST:
          if mask_issued then
            entry[e].stage := MIDDLE;
          end;
        case MIDDLE:
          if nonce_formed then
            entry[e].stage := BACK;
          end;
        case BACK:
          if last_issued then
            entry[e].stage := EGRESS;
          end;
        else
        end;
      end;
      if cancel_in then
        if cancel_pending then
          error "cancel reached the partition twice";
        end;
        cancel_pending := true;
      end;

      if accepted then
        writeback.full := true;
        writeback.id := entry[0].id;
        writeback.number := entry[0].number;
        writeback.phase := entry[0].phase;
        writeback.generation := entry[0].generation;
        retire_head();
      elsif finish_packet & entry[0].stage = EGRESS then
        if entry[0].hit then
          if !entry[0].cancelled then
            entry[0].stage := OFFERED;
            undefine entry[0].hit;
            undefine entry[0].cancelled;
          end;
        end;
        if entry[0].stage = EGRESS then
          retire_head();
        end;
      end;

      tail := entries_taken();
      if start_lookup & sequencer = RUN & sender_number <= MAX_NUMBER & !front_full
         & tail < ENTRIES then
        entry[tail].stage := LOOKUP;
        entry[tail].id := sender_id;
        entry[tail].number := sender_number;
        entry[tail].phase := sender_phase;
        entry[tail].generation := sender_generation;
        sender_number := sender_number + 1;
      end;

      cancel_in := cancel_out;
      cancel_done := next_cancel_done;
      idle := entries_free();
    end;
    cancel_out := next_cancel_out;

    -- crossing, clk_core side
    if !request_sync[1] | (acknowledge & acknowledge_tag != request_toggle) then
      acknowledge := false;
      command_taken := false;
    end;
    if FAULT = 4 then
      if !request_sync[1] & request_sync[0] then
        stale_state := context;
      end;
    end;
    request_sync[1] := request_sync[0];
    request_sync[0] := request;

    -- sequencer
    switch sequencer
    case RUN:
      if power_request then
        sequencer := DRAIN;
      end;
    case DRAIN:
      if was_idle then
        iso_en := true;
        sw_rst := true;
        power_acknowledge := true;
        sequencer := OFF;
      end;
    case OFF:
      if !power_request then
        iso_en := false;
        sequencer := OPEN;
      end;
    case OPEN:
      sw_rst := false;
      power_acknowledge := false;
      sequencer := RUN;
    end;
  end;
end;

-- pclk side of the crossing

rule "acknowledge synchronized"
  acknowledge_seen != acknowledge | acknowledge_tag_seen != acknowledge_tag
==>
begin
  acknowledge_seen := acknowledge;
  acknowledge_tag_seen := acknowledge_tag;
end;

rule "request raised"
  request_pending & !request & !acknowledge_seen
==>
begin
  request := true;
  request_pending := false;
  request_toggle := !request_toggle;
end;

-- The acknowledge returns the tag of the request that it answers, because a
-- command carried out again after a core reset can raise it once more.
rule "request acknowledged"
  request & acknowledge_seen & (acknowledge_tag_seen = request_toggle | FAULT = 8)
==>
begin
  assert acknowledge_tag = request_toggle "acknowledge of another request";
  request := false;
  busy := false;
end;

-- presetn lasts four pclk cycles, so the clk_core side sees the request fall
-- while it is asserted. A command already taken completes unreported.
rule "presetn"
  resets_allowed
==>
begin
  request := false;
  acknowledge_seen := false;
  request_sync[0] := false;
  request_sync[1] := false;
  command_taken := false;
  acknowledge := false;
  report := false;
  undefine command;
  busy := false;
  issue(CONTROL);
  software_step := 0;
end;

-- software

procedure write_word(slot: slot_t; word: word_t; id: connection_t);
begin
  issue(WRITE_WORD);
  command.slot := slot;
  command.word := word;
  command.value := new_key[slot];
  command.id := id;
end;

rule "control carried"
  !busy & !isundefined(command.kind) & command.kind = CONTROL & request_settled()
==>
begin
  undefine command;
  switch software
  case CLEARING:
    issue(CLEAR_VALID);
  case INSTALLING:
    write_word(software_step / 2, software_step % 2, new_id);
  case UPDATING:
    write_word(last_installed_slot, software_step, sender_id);
  case SETTING:
    issue(SET_VALID);
    command.generation := sender_generation;
  else
  end;
end;

rule "reinstall started"
  !busy & isundefined(command.kind) & software = READY & software_operations < MAX_OPERATIONS & request_settled()
  & sender_generation < MAX_GENERATION
==>
begin
  issue(CLEAR_VALID);
  software := CLEARING;
  software_operations := software_operations + 1;
end;

rule "key update started"
  !busy & isundefined(command.kind) & software = READY & software_operations < MAX_OPERATIONS & request_settled()
  & context.phase = last_installed_slot
==>
begin
  software := UPDATING;
  software_step := 0;
  software_operations := software_operations + 1;
  last_installed_slot := 1 - context.phase;
  new_key[last_installed_slot] := next_key;
  next_key := next_key + 1;
  write_word(last_installed_slot, 0, sender_id);
end;

-- A reinstall keeps the connection ID, the case in which only the cancel
-- keeps old write-backs away from the new connection.
rule "context words written"
  !busy & !isundefined(command.kind) & command.kind = CLEAR_VALID & software = CLEARING & request_settled()
==>
begin
  software := INSTALLING;
  software_step := 0;
  new_id := sender_id;
  new_key[0] := next_key;
  new_key[1] := next_key + 1;
  next_key := next_key + 2;
  sender_generation := sender_generation + 1;
  sender_phase := 0;
  sender_number := 1;
  sender_key[0] := new_key[0];
  sender_key[1] := new_key[1];
  write_word(0, 0, new_id);
end;

rule "next word written"
  !busy & !isundefined(command.kind) & command.kind = WRITE_WORD & request_settled()
==>
begin
  software_step := software_step + 1;
  if software = UPDATING & software_step = 2 then
    sender_key[last_installed_slot] := new_key[last_installed_slot];
    software := READY;
    software_step := 0;
    undefine new_key;
    undefine command;
  elsif software = INSTALLING & software_step = INSTALL_WRITES then
    software := SETTING;
    software_step := 0;
    issue(SET_VALID);
    command.generation := sender_generation;
  elsif software = INSTALLING then
    write_word(software_step / 2, software_step % 2, new_id);
  else
    write_word(last_installed_slot, software_step, sender_id);
  end;
end;

rule "connection installed"
  !busy & !isundefined(command.kind) & command.kind = SET_VALID & request_settled()
==>
begin
  undefine command;
  software := READY;
  last_installed_slot := 1;
  undefine new_id;
  undefine new_key;
end;

rule "sender switches to the next key"
  sender_phase != last_installed_slot & software = READY
==>
begin
  sender_phase := last_installed_slot;
end;

-- power manager and core reset

rule "power-down requested"
  !power_request & !power_acknowledge
==>
begin
  power_request := true;
end;

rule "power-up requested"
  power_request & power_acknowledge
==>
begin
  power_request := false;
end;

-- Resets stop at some point of every run, so that the liveness checks
-- cannot lean on a reset to get out of a deadlock.
rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

rule "core reset"
  resets_allowed
==>
begin
  empty_writeback(writeback);
  finish_job();
  clear_waiting := false;
  cancel_out := false;
  request_sync[0] := false;
  request_sync[1] := false;
  command_taken := false;
  acknowledge := false;
  iso_en := true;
  sw_rst := true;
  reset_partition();
  power_acknowledge := true;
  sequencer := OFF;
end;

-- properties

function live_in(stage: entry_stage_t): boolean;
begin
  for e: entry_index_t do
    if entry[e].stage = stage then
      if entry[e].hit then
        if !entry[e].cancelled then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

invariant "no update lost"
  context.largest = expected_largest;

liveness "every command completes, CLEAR_VALID included"
  !busy;

liveness "packets drain"
  entries_free();

cover "cancel meets a packet in the front stage"
  cancel_in & !sw_rst & (live_in(CHECK) | live_in(REQUEST));

cover "cancel meets a packet in the middle stage"
  cancel_in & !sw_rst & live_in(MIDDLE);

cover "cancel meets a packet in the back stage"
  cancel_in & !sw_rst & live_in(BACK);
