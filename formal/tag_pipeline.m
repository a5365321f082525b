-- Allocator, store, builder, release path and matcher of one SATA target, cycle by cycle

const
  DEPTH: 3;
  RECORDS: 2;
  RELEASE_FIFO_DEPTH: 2;
  STRAY_LIMIT: 1;

  -- At this size the liveness proof runs for about nine minutes, so it is
  -- checked at two tags and one record, and at three tags without the stray.
  CHECK_LIVENESS: false;

  -- Rules that the models found necessary, and the bypass that the plan
  -- states. Set one to false to see its counterexample.
  MARK_CROSSING_FRAME: true;
  HOLD_ON_FULL_RECORDS: true;
  OUTSTANDING_FROM_REPORT: true;
  FORWARD_NEW_ENTRY: true;
  FORWARD_FROM_GRANT: true;
  STALL_ON_FULL_RELEASE_FIFO: true;

  -- Deliberate faults, each of which must make the check fail:
  -- 1 a release counts as free when it enters the release FIFO
  -- 2 a release leaves its NCQ bit set
  -- 3 the outstanding bit is tested at the table read and cleared in stage 3
  -- 4 a marked message is dropped whatever tag its record holds
  -- 5 a record is freed while a marked message waits in stage 3
  -- 6 a record is never freed
  FAULT: 0;

type
  -- Global tags and records are interchangeable, so the checker reduces by
  -- symmetry.
  tag_t: scalarset(DEPTH);
  record_t: scalarset(RECORDS);
  position_t: 0..DEPTH-1;
  ncq_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  bit_kind_t: 0..2;
  marks_t: array [record_t] of boolean;

  -- 0 none, otherwise an SDB FIS over at most three NCQ tags, whose bit n
  -- has kind (m / 3^n) mod 3
  sdb_message_t: 0..26;

  command_t: record
    tag: tag_t;
    ncq: ncq_t;
  end;

  -- Message in the input buffer, an SDB FIS or a status message. A genuine
  -- message must complete the command on tag expected.
  message_t: record
    sdb: boolean;
    bits: array [ncq_t] of boolean;
    genuine: array [ncq_t] of boolean;
    expected: array [ncq_t] of tag_t;
    tag: tag_t;
    status_genuine: boolean;
  end;

  -- Rest of an SDB FIS being expanded one bit a cycle
  expand_t: record
    valid: boolean;
    bits: array [ncq_t] of boolean;
    genuine: array [ncq_t] of boolean;
    expected: array [ncq_t] of tag_t;
    mark: marks_t;
  end;

  -- Stage 1, one SActive bit or a status message
  stage1_t: record
    valid: boolean;
    sdb: boolean;
    ncq: ncq_t;
    tag: tag_t;
    genuine: boolean;
    expected: tag_t;
    mark: marks_t;
  end;

  -- Stages 2 and 3, which are never both full. For an SDB bit, pass and tag
  -- hold the answer of the NCQ bitmap and table read in the cycle that loads
  -- stage 2.
  check_t: record
    valid: boolean;
    late: boolean;
    pass: boolean;
    tag: tag_t;
    tested: boolean;
    genuine: boolean;
    expected: tag_t;
    mark: marks_t;
  end;

  -- Stages 4 and 5, which are never both full. Stage 4 holds a dropped
  -- message for one cycle too.
  back_t: record
    valid: boolean;
    late: boolean;
    accepted: boolean;
    tag: tag_t;
    ncq: ncq_t;
  end;

  -- The only pool starts at tag 0, so the pool offset is the tag itself.
  ncq_entry_t: record
    valid: boolean;
    offset: tag_t;
  end;

  store_phase_t: enum { store_empty, store_need_tag, store_popped, store_granted,
                        store_writing, store_written };
  entry_phase_t: enum { entry_granted, entry_waiting, entry_read, entry_write };
  out_phase_t: enum { out_none, out_entered, out_first, out_offered };

var
  -- Allocator: circular free list in the free-list bank, count, flag
  free_list: array [position_t] of tag_t;
  head: position_t;
  tail: position_t;
  free_count: count_t;
  available: boolean;
  ncq_bitmap: array [ncq_t] of boolean;
  ncq_seen: array [ncq_t] of boolean;
  candidates: array [ncq_t] of boolean;

  -- Store staging and the builder's pending register, which hold the same
  -- command
  store: store_phase_t;
  staged: command_t;

  -- NCQ-table write of the staged command, offered to the matcher's read
  -- until it is written
  entry_valid: boolean;
  entry_phase: entry_phase_t;
  entry: command_t;

  -- Builder: active register, and the last beat in the output register
  active_valid: boolean;
  active_last: boolean;
  active: command_t;
  out_phase: out_phase_t;
  out: command_t;
  frame_offered: boolean;
  frame_offered_tag: tag_t;

  -- Release FIFO, which is the free-list bank's read-modify-write queue
  release_fifo: array [0..RELEASE_FIFO_DEPTH-1] of command_t;
  release_count: 0..RELEASE_FIFO_DEPTH;
  release_read_done: boolean;

  ncq_table: array [ncq_t] of ncq_entry_t;
  context_ncq: array [tag_t] of ncq_t;
  outstanding: array [tag_t] of boolean;

  -- Matcher: input buffer, expansion, stages, records
  buffer: array [0..1] of message_t;
  buffer_count: 0..2;
  held_count: 0..2;
  buffer_marked: array [record_t] of 0..2;
  expand: expand_t;
  stage1: stage1_t;
  check: check_t;
  back: back_t;
  record_valid: array [record_t] of boolean;
  record_tag: array [record_t] of tag_t;

  -- Port layer: the global tag of the command it holds on each NCQ tag
  port_held: array [ncq_t] of boolean;
  port_tag: array [ncq_t] of tag_t;
  strays_left: 0..STRAY_LIMIT;

  -- Tags handed out and not yet written back to the free list
  owned: array [tag_t] of boolean;

procedure clear_marks(var m: marks_t);
begin
  for r: record_t do
    m[r] := false;
  endfor;
end;

procedure clear_message(var m: message_t);
begin
  m.sdb := false;
  for n: ncq_t do
    m.bits[n] := false;
    m.genuine[n] := false;
    undefine m.expected[n];
  endfor;
  undefine m.tag;
  m.status_genuine := false;
end;

procedure clear_expand(var e: expand_t);
begin
  e.valid := false;
  for n: ncq_t do
    e.bits[n] := false;
    e.genuine[n] := false;
    undefine e.expected[n];
  endfor;
  clear_marks(e.mark);
end;

procedure clear_stage1(var s: stage1_t);
begin
  s.valid := false;
  s.sdb := false;
  undefine s.ncq;
  undefine s.tag;
  s.genuine := false;
  undefine s.expected;
  clear_marks(s.mark);
end;

procedure clear_check(var s: check_t);
begin
  s.valid := false;
  s.late := false;
  s.pass := false;
  undefine s.tag;
  s.tested := false;
  s.genuine := false;
  undefine s.expected;
  clear_marks(s.mark);
end;

procedure clear_back(var s: back_t);
begin
  s.valid := false;
  s.late := false;
  s.accepted := false;
  undefine s.tag;
  undefine s.ncq;
end;

function bit_count(bits: array [ncq_t] of boolean): count_t;
var
  total: count_t;
begin
  total := 0;
  for n: ncq_t do
    if bits[n] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function lowest_bit(bits: array [ncq_t] of boolean): ncq_t;
begin
  for n: ncq_t do
    if bits[n] then
      return n;
    endif;
  endfor;
  error "no bit set";
end;

function port_holds_tag(g: tag_t): boolean;
begin
  return exists n: ncq_t do port_held[n] & port_tag[n] = g endexists;
end;

function owned_count(): count_t;
var
  total: count_t;
begin
  total := 0;
  for g: tag_t do
    if owned[g] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function records_in_use(): 0..RECORDS;
var
  total: 0..RECORDS;
begin
  total := 0;
  for r: record_t do
    if record_valid[r] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

-- A message that arrived before the last report is not yet tested.
function untested(): boolean;
begin
  return held_count != 0 | expand.valid | stage1.valid | check.valid;
end;

-- The builder keeps its next last beat out of the output register while
-- every record is in use or about to be.
function offer_hold(): boolean;
begin
  return MARK_CROSSING_FRAME & HOLD_ON_FULL_RECORDS
         & records_in_use() + (frame_offered ? 1 : 0) >= RECORDS;
end;

function push_last_possible(): boolean;
begin
  return active_valid & active_last & out_phase = out_none & !offer_hold();
end;

-- The frame on the last beat in the output register counts from its first
-- offer, so a message that arrives then or later arrives after it.
function frame_counts(): boolean;
begin
  return out_phase = out_first | out_phase = out_offered;
end;

function stray_bit_allowed(n: ncq_t): boolean;
begin
  return !port_held[n] & !(frame_counts() & out.ncq = n);
end;

function stray_status_allowed(g: tag_t): boolean;
begin
  return !port_holds_tag(g) & !(frame_counts() & out.tag = g);
end;

function stage5_advances(stall: boolean): boolean;
begin
  return back.valid & back.late & !stall
         & !(STALL_ON_FULL_RELEASE_FIFO & release_count = RELEASE_FIFO_DEPTH);
end;

function matcher_busy(): boolean;
begin
  return buffer_count > 0 | expand.valid | stage1.valid | check.valid | back.valid;
end;

-- Inputs that change nothing in this state are left out, so that each
-- successor is generated once.
function inputs_matter(request: boolean; send: boolean; stall: boolean): boolean;
begin
  return (request -> store = store_empty)
         & (send -> out_phase != out_none | push_last_possible())
         & (stall -> back.valid & back.late);
end;

-- pl_rsp_ready comes from a flop: the input buffer has room and no SDB FIS
-- is being expanded.
function response_ready(): boolean;
begin
  return buffer_count < 2 & !expand.valid;
end;

-- 0 clear, 1 the command that the port layer holds, 2 stray
function power_of_three(n: 0..DEPTH): 1..27;
begin
  switch n
    case 0: return 1;
    case 1: return 3;
    case 2: return 9;
  else
    return 27;
  endswitch;
end;

function bit_kind(m: sdb_message_t; n: ncq_t): bit_kind_t;
begin
  return (m / power_of_three(n)) % 3;
end;

function sdb_strays(m: sdb_message_t): boolean;
begin
  return exists n: ncq_t do bit_kind(m, n) = 2 endexists;
end;

function sdb_allowed(m: sdb_message_t): boolean;
begin
  if m >= power_of_three(DEPTH) then
    return false;
  endif;
  for n: ncq_t do
    if bit_kind(m, n) = 1 & !port_held[n] then
      return false;
    endif;
  endfor;
  if !sdb_strays(m) then
    return true;
  endif;
  if strays_left = 0 then
    return false;
  endif;
  for n: ncq_t do
    if bit_kind(m, n) = 2 & !stray_bit_allowed(n) then
      return false;
    endif;
  endfor;
  return true;
end;

function status_allowed(g: tag_t; stray: boolean): boolean;
begin
  if stray then
    return strays_left > 0 & stray_status_allowed(g);
  endif;
  return port_holds_tag(g);
end;

startstate "after apply"
var
  position: 0..DEPTH;
begin
  position := 0;
  for g: tag_t do
    free_list[position] := g;
    position := position + 1;
  endfor;
  for g: tag_t do
    outstanding[g] := false;
    owned[g] := false;
    undefine context_ncq[g];
  endfor;
  head := 0;
  tail := 0;
  free_count := DEPTH;
  available := true;

  for n: ncq_t do
    ncq_bitmap[n] := false;
    ncq_seen[n] := false;
    candidates[n] := false;
    ncq_table[n].valid := false;
    undefine ncq_table[n].offset;
    port_held[n] := false;
    undefine port_tag[n];
  endfor;
  strays_left := STRAY_LIMIT;

  store := store_empty;
  undefine staged;
  entry_valid := false;
  entry_phase := entry_granted;
  undefine entry;

  active_valid := false;
  active_last := false;
  undefine active;
  out_phase := out_none;
  undefine out;
  frame_offered := false;
  undefine frame_offered_tag;

  undefine release_fifo;
  release_count := 0;
  release_read_done := false;

  for i: 0..1 do
    clear_message(buffer[i]);
  endfor;
  buffer_count := 0;
  held_count := 0;
  for r: record_t do
    buffer_marked[r] := 0;
    record_valid[r] := false;
    undefine record_tag[r];
  endfor;
  clear_expand(expand);
  clear_stage1(stage1);
  clear_check(check);
  clear_back(back);
end;

-- One clock cycle. The parameters are the inputs of that cycle:
-- request    the decoder offers a command
-- send       pl_cmd_ready, which takes the beat at the head of the output
--            register
-- stall      stage 5 cannot move on (vq_cpl back-pressure through stage 6)
-- sdb        SDB FIS that the port layer sends, or 0
-- status     the port layer sends a status message for status_tag, a
--            stray one when status_stray
procedure clock(request: boolean; send: boolean; stall: boolean;
                sdb: sdb_message_t; status: boolean;
                status_tag: tag_t; status_stray: boolean);
var
  kind: array [ncq_t] of bit_kind_t;
  stage2_valid: boolean;
  stage3_valid: boolean;
  stage4_valid: boolean;
  stage5_valid: boolean;
  stage5_advance: boolean;
  go_two: boolean;
  go_four: boolean;
  ncq_read: boolean;
  take: boolean;
  pick: boolean;
  mark_set: marks_t;
  found: boolean;
  beat_mark: marks_t;
  record_held: marks_t;
  stale: boolean;
  accept: boolean;
  n: ncq_t;
  lookup: ncq_entry_t;
  head_message: message_t;
  next_buffer_marked: array [record_t] of 0..2;
  next_expand: expand_t;
  next_stage1: stage1_t;
  next_check: check_t;
  next_back: back_t;
  clear_outstanding: boolean;
  cleared_tag: tag_t;
  push_release: boolean;
  pushed: command_t;
  entry_done: boolean;
  phase: store_phase_t;
  pop_fire: boolean;
  allocate: boolean;
  all_written: boolean;
  push_last: boolean;
  first_beat: boolean;
  move: boolean;
  taken: boolean;
  release_written: boolean;
  released: command_t;
  report: boolean;
  report_tag: tag_t;
begin
  for i: ncq_t do
    kind[i] := bit_kind(sdb, i);
  endfor;
  if sdb_strays(sdb) | status & status_stray then
    strays_left := strays_left - 1;
  endif;

  -- Matcher controls
  stage2_valid := check.valid & !check.late;
  stage3_valid := check.valid & check.late;
  stage4_valid := back.valid & !back.late;
  stage5_valid := back.valid & back.late;
  stage5_advance := stage5_advances(stall);
  go_four := stage3_valid & !stage4_valid & (!stage5_valid | stage5_advance);
  go_two := stage1.valid & !stage2_valid & (!stage3_valid | go_four);
  ncq_read := go_two & stage1.sdb;
  take := buffer_count > 0 & !expand.valid & !stage1.valid;
  pick := expand.valid & !stage1.valid;

  -- Builder controls, which see the records of this cycle
  push_last := push_last_possible();
  first_beat := active_valid & !active_last & out_phase != out_entered;

  -- Offer report: a free record notes the frame's tag and marks every
  -- message that arrived before the offer and is untested
  clear_marks(mark_set);
  if MARK_CROSSING_FRAME & frame_offered & untested() then
    found := false;
    for r: record_t do
      if !found & !record_valid[r] then
        mark_set[r] := true;
        found := true;
      endif;
    endfor;
    assert found "a record is free for every offer";
  endif;

  for r: record_t do
    beat_mark[r] := buffer_marked[r] != 0 | mark_set[r] & held_count != 0;
    record_held[r] := FAULT = 6
                      | buffer_marked[r] != 0
                      | expand.valid & expand.mark[r]
                      | stage1.valid & stage1.mark[r]
                      | check.valid & check.mark[r] & !(FAULT = 5 & check.late);
    if mark_set[r] then
      next_buffer_marked[r] := held_count - (take & held_count != 0 ? 1 : 0);
    elsif take & buffer_marked[r] != 0 then
      next_buffer_marked[r] := buffer_marked[r] - 1;
    else
      next_buffer_marked[r] := buffer_marked[r];
    endif;
  endfor;

  next_expand := expand;
  next_stage1 := stage1;
  next_check := check;
  next_back := back;
  clear_outstanding := false;
  push_release := false;

  -- Stage 5: release once the context read has finished
  if stage5_advance then
    push_release := true;
    pushed.tag := back.tag;
    pushed.ncq := back.ncq;
    clear_back(next_back);
  endif;

  -- Stage 4: context read, which gives the NCQ tag to release
  if stage4_valid then
    if back.accepted then
      next_back.late := true;
      next_back.ncq := context_ncq[back.tag];
    else
      clear_back(next_back);
    endif;
  endif;

  -- Stage 3: outstanding bit tested and cleared. A marked message that
  -- names a recorded tag is dropped.
  if go_four then
    accept := check.pass;
    stale := false;
    if accept then
      if FAULT = 3 then
        accept := check.tested;
      else
        accept := outstanding[check.tag];
      endif;
      if MARK_CROSSING_FRAME then
        for r: record_t do
          if check.mark[r] & record_valid[r]
             & (FAULT = 4 | record_tag[r] = check.tag) then
            stale := true;
          endif;
        endfor;
      endif;
      accept := accept & !stale;
    endif;

    next_back.valid := true;
    next_back.late := false;
    next_back.accepted := accept;
    if accept then
      assert check.genuine "stray message completed a command";
      assert check.tag = check.expected "completion reached the wrong command";
      clear_outstanding := true;
      cleared_tag := check.tag;
      next_back.tag := check.tag;
    else
      assert !check.genuine "genuine message dropped";
    endif;
    clear_check(next_check);
  endif;

  -- Stage 2 moves on to stage 3 in every cycle.
  if stage2_valid then
    next_check.late := true;
  endif;
  if check.valid & !go_four then
    for r: record_t do
      next_check.mark[r] := check.mark[r] | mark_set[r];
    endfor;
  endif;

  -- Stage 1 to stage 2: NCQ bitmap and table read, with the entry still
  -- waiting to be written taken ahead of the table. The owner check of a
  -- status tag always passes with one target.
  if go_two then
    clear_check(next_check);
    next_check.valid := true;
    next_check.genuine := stage1.genuine;
    if stage1.genuine then
      next_check.expected := stage1.expected;
    endif;
    for r: record_t do
      next_check.mark[r] := stage1.mark[r] | mark_set[r];
    endfor;
    if stage1.sdb then
      lookup := ncq_table[stage1.ncq];
      if FORWARD_NEW_ENTRY & entry_valid & entry.ncq = stage1.ncq
         & (FORWARD_FROM_GRANT | entry_phase != entry_granted) then
        lookup.valid := true;
        lookup.offset := entry.tag;
      endif;
      next_check.pass := ncq_bitmap[stage1.ncq] & lookup.valid;
      if next_check.pass then
        next_check.tag := lookup.offset;
      endif;
    else
      next_check.pass := true;
      next_check.tag := stage1.tag;
    endif;
    if FAULT = 3 & next_check.pass then
      next_check.tested := outstanding[next_check.tag];
    endif;
    clear_stage1(next_stage1);
  elsif stage1.valid then
    for r: record_t do
      next_stage1.mark[r] := stage1.mark[r] | mark_set[r];
    endfor;
  endif;

  -- Expansion: the lowest bit goes to stage 1 whenever stage 1 is empty
  if pick then
    n := lowest_bit(expand.bits);
    clear_stage1(next_stage1);
    next_stage1.valid := true;
    next_stage1.sdb := true;
    next_stage1.ncq := n;
    next_stage1.genuine := expand.genuine[n];
    if expand.genuine[n] then
      next_stage1.expected := expand.expected[n];
    endif;
    for r: record_t do
      next_stage1.mark[r] := expand.mark[r] | mark_set[r];
    endfor;
    next_expand.bits[n] := false;
    next_expand.genuine[n] := false;
    undefine next_expand.expected[n];
  endif;
  if expand.valid then
    for r: record_t do
      next_expand.mark[r] := expand.mark[r] | mark_set[r];
    endfor;
    if bit_count(next_expand.bits) = 0 then
      clear_expand(next_expand);
    endif;
  endif;

  -- Input buffer head taken into stage 1, and an SDB FIS's other bits into
  -- the expansion
  if take then
    head_message := buffer[0];
    buffer[0] := buffer[1];
    clear_message(buffer[1]);
    buffer_count := buffer_count - 1;

    clear_stage1(next_stage1);
    next_stage1.valid := true;
    next_stage1.mark := beat_mark;
    if head_message.sdb then
      n := lowest_bit(head_message.bits);
      next_stage1.sdb := true;
      next_stage1.ncq := n;
      next_stage1.genuine := head_message.genuine[n];
      if head_message.genuine[n] then
        next_stage1.expected := head_message.expected[n];
      endif;
      if bit_count(head_message.bits) > 1 then
        next_expand.valid := true;
        next_expand.bits := head_message.bits;
        next_expand.genuine := head_message.genuine;
        next_expand.expected := head_message.expected;
        next_expand.bits[n] := false;
        next_expand.genuine[n] := false;
        undefine next_expand.expected[n];
        next_expand.mark := beat_mark;
      endif;
    else
      next_stage1.tag := head_message.tag;
      next_stage1.genuine := head_message.status_genuine;
      if head_message.status_genuine then
        next_stage1.expected := head_message.tag;
      endif;
    endif;
  endif;

  -- Records: one is freed once none of its marked messages is untested
  for r: record_t do
    record_valid[r] := mark_set[r] | record_valid[r] & record_held[r];
    if mark_set[r] then
      record_tag[r] := frame_offered_tag;
    elsif !record_valid[r] then
      undefine record_tag[r];
    endif;
  endfor;
  held_count := buffer_count;
  buffer_marked := next_buffer_marked;

  -- Message captured in the input buffer
  if sdb != 0 then
    clear_message(buffer[buffer_count]);
    buffer[buffer_count].sdb := true;
    for i: ncq_t do
      buffer[buffer_count].bits[i] := kind[i] != 0;
      buffer[buffer_count].genuine[i] := kind[i] = 1;
      if kind[i] = 1 then
        buffer[buffer_count].expected[i] := port_tag[i];
        port_held[i] := false;
        undefine port_tag[i];
      endif;
    endfor;
    buffer_count := buffer_count + 1;
  elsif status then
    clear_message(buffer[buffer_count]);
    buffer[buffer_count].tag := status_tag;
    buffer[buffer_count].status_genuine := !status_stray;
    for i: ncq_t do
      if port_held[i] & port_tag[i] = status_tag then
        port_held[i] := false;
        undefine port_tag[i];
      endif;
    endfor;
    buffer_count := buffer_count + 1;
  endif;

  -- NCQ-table write of the staged command: a read and a write cycle of
  -- the table, each in a cycle without a matcher read
  entry_done := false;
  if entry_valid then
    switch entry_phase
      case entry_granted, entry_waiting:
        if ncq_read then
          entry_phase := entry_waiting;
        else
          entry_phase := entry_read;
        endif;
      case entry_read:
        entry_phase := entry_write;
      case entry_write:
        if !ncq_read then
          ncq_table[entry.ncq].valid := true;
          ncq_table[entry.ncq].offset := entry.tag;
          entry_done := true;
          entry_valid := false;
          entry_phase := entry_granted;
          undefine entry;
        endif;
    endswitch;
  endif;

  -- Builder output register
  report := out_phase = out_first;
  if report then
    report_tag := out.tag;
  endif;
  taken := send & (out_phase = out_first | out_phase = out_offered);
  if taken then
    assert !port_held[out.ncq] "NCQ tag active twice";
    assert !port_holds_tag(out.tag) "port layer already holds this tag";
    port_held[out.ncq] := true;
    port_tag[out.ncq] := out.tag;
    out_phase := out_none;
    undefine out;
  elsif out_phase = out_first then
    out_phase := out_offered;
  elsif out_phase = out_entered & send then
    out_phase := out_first;
  endif;

  -- Builder active register: first beat, then the last beat, which enters
  -- the output register once the previous frame's last beat has left
  if push_last then
    out := active;
    if send then
      out_phase := out_first;
    else
      out_phase := out_entered;
    endif;
    active_valid := false;
    active_last := false;
    undefine active;
  elsif first_beat then
    active_last := true;
  endif;

  -- Store: the command is written once its NCQ entry is written, and moves
  -- to the active register when that is free
  phase := store;
  all_written := phase = store_writing & entry_done;
  move := (phase = store_written | all_written) & !active_valid;
  pop_fire := phase = store_need_tag & available;
  allocate := phase = store_popped;

  -- Release FIFO head: word read, then word written, when the allocator
  -- does not read the bank
  release_written := false;
  if !pop_fire & release_count > 0 then
    if release_read_done then
      released := release_fifo[0];
      release_written := true;
    else
      release_read_done := true;
    endif;
  endif;

  -- Clock edge

  -- The matcher sets the outstanding bit from the report, a cycle after the
  -- first offer.
  if OUTSTANDING_FROM_REPORT & frame_offered then
    assert !outstanding[frame_offered_tag] "frame offered on an outstanding tag";
    outstanding[frame_offered_tag] := true;
  elsif !OUTSTANDING_FROM_REPORT & report then
    assert !outstanding[report_tag] "frame offered on an outstanding tag";
    outstanding[report_tag] := true;
  endif;
  frame_offered := report;
  if report then
    frame_offered_tag := report_tag;
  else
    undefine frame_offered_tag;
  endif;

  if move then
    active_valid := true;
    active_last := false;
    active := staged;
    undefine staged;
  endif;

  -- First allocator cycle. The candidates are the bitmap that the target
  -- choice saw, a cycle old.
  if pop_fire then
    for k: ncq_t do
      candidates[k] := !ncq_seen[k];
    endfor;
  endif;
  ncq_seen := ncq_bitmap;

  -- Second allocator cycle: head entry and the lowest NCQ tag among the
  -- candidates, bit set and the entry offered from the next cycle, which
  -- is the grant
  if allocate then
    assert !owned[free_list[head]] "tag handed out twice";
    staged.tag := free_list[head];
    undefine free_list[head];
    head := (head + 1) % DEPTH;
    owned[staged.tag] := true;
    found := false;
    for k: ncq_t do
      if !found & candidates[k] then
        n := k;
        found := true;
      endif;
    endfor;
    assert found "no NCQ tag free";
    assert !ncq_bitmap[n] "NCQ tag active twice";
    ncq_bitmap[n] := true;
    staged.ncq := n;
    context_ncq[staged.tag] := n;
    for k: ncq_t do
      candidates[k] := false;
    endfor;

    assert !entry_valid "NCQ queue overflow";
    entry_valid := true;
    entry_phase := entry_granted;
    entry := staged;
  endif;

  if request then
    store := store_need_tag;
  elsif pop_fire then
    store := store_popped;
  elsif allocate then
    store := store_granted;
  elsif phase = store_granted then
    store := store_writing;
  elsif move then
    store := store_empty;
  elsif all_written then
    store := store_written;
  endif;

  if release_written then
    free_list[tail] := released.tag;
    tail := (tail + 1) % DEPTH;
    owned[released.tag] := false;
    if FAULT != 2 then
      ncq_bitmap[released.ncq] := false;
    endif;
    undefine context_ncq[released.tag];
    for i: 0..RELEASE_FIFO_DEPTH-1 do
      if i + 1 < RELEASE_FIFO_DEPTH then
        release_fifo[i] := release_fifo[i + 1];
      endif;
    endfor;
    undefine release_fifo[RELEASE_FIFO_DEPTH-1];
    release_count := release_count - 1;
    release_read_done := false;
  endif;

  if clear_outstanding then
    outstanding[cleared_tag] := false;
  endif;

  if push_release then
    assert release_count < RELEASE_FIFO_DEPTH "release FIFO overflow";
    release_fifo[release_count] := pushed;
    release_count := release_count + 1;
  endif;

  -- The available flag reaches the target choice a cycle after the count.
  -- Allocate and release meet in the count.
  available := free_count > 0;
  if FAULT = 1 then
    free_count := free_count - (allocate ? 1 : 0) + (push_release ? 1 : 0);
  else
    free_count := free_count - (allocate ? 1 : 0) + (release_written ? 1 : 0);
  endif;

  expand := next_expand;
  stage1 := next_stage1;
  check := next_check;
  back := next_back;
end;

ruleset request: boolean; send: boolean; stall: boolean; sdb: sdb_message_t do
  rule "clock"
    inputs_matter(request, send, stall)
    & (sdb = 0 | response_ready() & sdb_allowed(sdb))
  ==>
  var
    no_tag: tag_t;
  begin
    clock(request, send, stall, sdb, false, no_tag, false);
  end;
end;

ruleset request: boolean; send: boolean; stall: boolean;
        status_tag: tag_t; status_stray: boolean do
  rule "clock with a status message"
    inputs_matter(request, send, stall)
    & response_ready() & status_allowed(status_tag, status_stray)
  ==>
  begin
    clock(request, send, stall, 0, true, status_tag, status_stray);
  end;
end;

invariant "free count never runs ahead of the free list"
  forall i: 0..DEPTH-1 do
    i < free_count ->
      !isundefined(free_list[(head + i) % DEPTH])
      & !owned[free_list[(head + i) % DEPTH]]
      & forall j: 0..DEPTH-1 do
          j < i -> free_list[(head + i) % DEPTH] != free_list[(head + j) % DEPTH]
        endforall
  endforall;

invariant "every tag is free or owned"
  free_count + owned_count() = DEPTH;

invariant "NCQ bitmap matches the owned tags"
  forall n: ncq_t do
    ncq_bitmap[n] =
      exists g: tag_t do owned[g] & context_ncq[g] = n endexists
  endforall;

invariant "marks name records in use"
  forall r: record_t do
    !record_valid[r] ->
      buffer_marked[r] = 0
      & !(expand.valid & expand.mark[r])
      & !(stage1.valid & stage1.mark[r])
      & !(check.valid & check.mark[r])
  endforall;

liveness "every command completes and every tag returns"
  !CHECK_LIVENESS
  | free_count = DEPTH
  & store = store_empty & !active_valid & out_phase = out_none & !entry_valid
  & forall n: ncq_t do !port_held[n] endforall
  & !matcher_busy();
