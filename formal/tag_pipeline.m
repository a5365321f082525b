-- Allocator, release path and completion matcher of one SATA target, cycle by cycle

const
  DEPTH: 3;
  RELEASE_FIFO_DEPTH: 2;
  NCQ_QUEUE_DEPTH: 2;
  STRAY_LIMIT: 1;

  -- Rules that the models found necessary, and the bypass that the plan
  -- states. Set one to false to see its counterexample.
  QUEUE_NCQ_ENTRY_WITH_BIT: true;
  HOLD_CROSSING_FRAME: true;
  OUTSTANDING_AT_OFFER: true;
  FORWARD_QUEUED_WRITES: true;
  STALL_ON_FULL_RELEASE_FIFO: true;
  STALL_ON_FULL_NCQ_QUEUE: true;

  -- Deliberate faults, each of which must make the check fail:
  -- 1 a release counts as free when it enters the release FIFO
  -- 2 the target may be chosen again before its bitmap is updated
  -- 3 the outstanding bit is tested in cycle 2 and cleared in cycle 3
  FAULT: 0;

type
  -- Global tags are interchangeable, so the checker reduces by symmetry.
  tag_t: scalarset(DEPTH);
  position_t: 0..DEPTH-1;
  ncq_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  bit_kind_t: 0..2;

  -- 0 none, 1 to 26 SDB FIS over the three NCQ tags, whose bit n has kind
  -- (m / 3^n) mod 3
  sdb_message_t: 0..26;

  -- Completion pipeline register of cycles 2 and 3. For an SDB bit, tag
  -- holds the NCQ table's answer in cycle 3. A genuine message must
  -- complete the command on tag expected.
  stage_t: record
    valid: boolean;
    sdb: boolean;
    ncq: ncq_t;
    entry_valid: boolean;
    tag: tag_t;
    tested: boolean;
    genuine: boolean;
    expected: tag_t;
  end;

  -- Accepted completion in cycles 4 and 5
  accepted_t: record
    valid: boolean;
    tag: tag_t;
    ncq: ncq_t;
  end;

  -- Cycle 1 register, which expands an SDB FIS one bit a cycle
  front_t: record
    valid: boolean;
    sdb: boolean;
    bits: array [ncq_t] of boolean;
    genuine: array [ncq_t] of boolean;
    expected: array [ncq_t] of tag_t;
    tag: tag_t;
    status_genuine: boolean;
  end;

  command_t: record
    tag: tag_t;
    ncq: ncq_t;
  end;

  -- The only pool starts at tag 0, so the pool offset is the tag itself.
  ncq_entry_t: record
    valid: boolean;
    offset: tag_t;
  end;

var
  -- Allocator: circular free list in the free-list bank, count, flag
  free_list: array [position_t] of tag_t;
  head: position_t;
  tail: position_t;
  free_count: count_t;
  available: boolean;
  chosen_last: boolean;
  ncq_bitmap: array [ncq_t] of boolean;

  -- Second allocator cycle
  picked: boolean;
  picked_tag: tag_t;

  -- Commands waiting for their frames, oldest first. The oldest one's last
  -- beat may be offered on pl_cmd, and must then stay offered until taken.
  builder: array [0..1] of command_t;
  builder_count: 0..2;
  builder_offered: boolean;

  -- Release FIFO, which is the free-list bank's read-modify-write queue
  release_fifo: array [0..RELEASE_FIFO_DEPTH-1] of command_t;
  release_count: 0..RELEASE_FIFO_DEPTH;
  release_read_done: boolean;

  -- NCQ table and its read-modify-write queue
  ncq_table: array [ncq_t] of ncq_entry_t;
  ncq_queue: array [0..NCQ_QUEUE_DEPTH-1] of command_t;
  ncq_queue_count: 0..NCQ_QUEUE_DEPTH;
  ncq_read_done: boolean;

  context_ncq: array [tag_t] of ncq_t;
  outstanding: array [tag_t] of boolean;

  -- Completion matcher registers, named by the cycle whose work they feed
  front: front_t;
  stage2: stage_t;
  stage3: stage_t;
  stage4: accepted_t;
  stage5: accepted_t;

  -- NCQ write held back a cycle when the entry does not go with the bit
  late_ncq_write: boolean;
  late_write: command_t;

  -- Port layer: the global tag of the command it holds on each NCQ tag
  port_held: array [ncq_t] of boolean;
  port_tag: array [ncq_t] of tag_t;
  strays_left: 0..STRAY_LIMIT;

  -- Tags handed out and not yet written back to the free list
  owned: array [tag_t] of boolean;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  s.sdb := false;
  undefine s.ncq;
  s.entry_valid := false;
  undefine s.tag;
  s.tested := false;
  s.genuine := false;
  undefine s.expected;
end;

procedure clear_accepted(var s: accepted_t);
begin
  s.valid := false;
  undefine s.tag;
  undefine s.ncq;
end;

procedure clear_front(var f: front_t);
begin
  f.valid := false;
  f.sdb := false;
  for n: ncq_t do
    f.bits[n] := false;
    f.genuine[n] := false;
    undefine f.expected[n];
  endfor;
  undefine f.tag;
  f.status_genuine := false;
end;

function front_bit_count(): count_t;
var
  total: count_t;
begin
  total := 0;
  for n: ncq_t do
    if front.bits[n] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function lowest_bit(f: front_t): ncq_t;
begin
  for n: ncq_t do
    if f.bits[n] then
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

-- NCQ table read in cycle 2, with the newest queued write for the entry
function ncq_lookup(n: ncq_t): ncq_entry_t;
var
  entry: ncq_entry_t;
begin
  entry := ncq_table[n];
  if FORWARD_QUEUED_WRITES then
    for i: 0..NCQ_QUEUE_DEPTH-1 do
      if i < ncq_queue_count & ncq_queue[i].ncq = n then
        entry.valid := true;
        entry.offset := ncq_queue[i].tag;
      endif;
    endfor;
  endif;
  return entry;
end;

-- The matcher holds a message, not yet tested, that names NCQ tag n or
-- global tag g.
function stage_names(s: stage_t; n: ncq_t; g: tag_t): boolean;
begin
  return s.valid
         & (s.sdb & s.ncq = n
            | (!s.sdb | s.entry_valid) & s.tag = g);
end;

function matcher_names(n: ncq_t; g: tag_t): boolean;
begin
  return front.valid & (front.sdb & front.bits[n] | !front.sdb & front.tag = g)
         | stage_names(stage2, n, g)
         | stage_names(stage3, n, g);
end;

-- The oldest frame's last beat is offered in this cycle. A new offer waits
-- while the matcher holds an untested message that names its tag.
function frame_offered(): boolean;
begin
  return builder_count > 0
         & (builder_offered
            | !(HOLD_CROSSING_FRAME & matcher_names(builder[0].ncq, builder[0].tag)));
end;

function frame_leaves(send: boolean): boolean;
begin
  return send & frame_offered();
end;

-- The frame that decides, from this cycle on, whether a message on its tag
-- is a stray: the offered one when the tag is outstanding from the offer,
-- otherwise the one that leaves.
function frame_counts(send: boolean): boolean;
begin
  if OUTSTANDING_AT_OFFER then
    return frame_offered();
  endif;
  return frame_leaves(send);
end;

-- A stray names a tag that the port layer does not hold. One that arrives
-- in the cycle when the frame on its tag counts arrives after it.
function stray_bit_allowed(send: boolean; n: ncq_t): boolean;
begin
  return !port_held[n] & !(frame_counts(send) & builder[0].ncq = n);
end;

function stray_status_allowed(send: boolean; g: tag_t): boolean;
begin
  return !port_holds_tag(g) & !(frame_counts(send) & builder[0].tag = g);
end;

-- The matcher advances unless stalled from outside or, with the fix, while
-- a completion in cycle 5 finds the release FIFO full.
function matcher_advances(stall: boolean): boolean;
begin
  return !stall
         & !(STALL_ON_FULL_RELEASE_FIFO & stage5.valid
             & release_count = RELEASE_FIFO_DEPTH);
end;

-- The allocator's first cycle can take a command. It waits while the
-- builder is full and, with the fix, while the NCQ queue has no room.
function allocation_possible(): boolean;
begin
  return available
         & builder_count + (picked ? 1 : 0) < 2
         & (FAULT = 2 | !chosen_last)
         & (!STALL_ON_FULL_NCQ_QUEUE
            | ncq_queue_count + (picked ? 1 : 0) + (late_ncq_write ? 1 : 0)
              < NCQ_QUEUE_DEPTH);
end;

function matcher_busy(): boolean;
begin
  return front.valid | stage2.valid | stage3.valid | stage4.valid | stage5.valid;
end;

-- Inputs that change nothing in this state are left out, so that each
-- successor is generated once.
function inputs_matter(request: boolean; send: boolean; stall: boolean): boolean;
begin
  return (request -> allocation_possible())
         & (send -> frame_offered())
         & (stall -> matcher_busy());
end;

-- pl_rsp_ready: the cycle 1 register is empty or empties in this cycle
function response_ready(stall: boolean): boolean;
begin
  return !front.valid
         | matcher_advances(stall) & (!front.sdb | front_bit_count() = 1);
end;

-- 0 clear, 1 the command that the port layer holds, 2 stray
function bit_kind(m: sdb_message_t; n: ncq_t): bit_kind_t;
begin
  switch n
    case 0: return m % 3;
    case 1: return (m / 3) % 3;
  else
    return m / 9;
  endswitch;
end;

function sdb_strays(m: sdb_message_t): boolean;
begin
  return m % 3 = 2 | (m / 3) % 3 = 2 | m / 9 = 2;
end;

function sdb_allowed(m: sdb_message_t; send: boolean): boolean;
begin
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
    if bit_kind(m, n) = 2 & !stray_bit_allowed(send, n) then
      return false;
    endif;
  endfor;
  return true;
end;

function status_allowed(g: tag_t; stray: boolean; send: boolean): boolean;
begin
  if stray then
    return strays_left > 0 & stray_status_allowed(send, g);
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
  chosen_last := false;

  for n: ncq_t do
    ncq_bitmap[n] := false;
    ncq_table[n].valid := false;
    undefine ncq_table[n].offset;
    port_held[n] := false;
    undefine port_tag[n];
  endfor;
  strays_left := STRAY_LIMIT;

  picked := false;
  undefine picked_tag;
  undefine builder;
  builder_count := 0;
  builder_offered := false;

  undefine release_fifo;
  release_count := 0;
  release_read_done := false;
  undefine ncq_queue;
  ncq_queue_count := 0;
  ncq_read_done := false;

  late_ncq_write := false;
  undefine late_write;

  clear_front(front);
  clear_stage(stage2);
  clear_stage(stage3);
  clear_accepted(stage4);
  clear_accepted(stage5);
end;

-- One clock cycle. The parameters are the inputs of that cycle:
-- request    the decoder offers a command
-- send       pl_cmd takes the oldest waiting frame
-- stall      the matcher loses the cycle (vq_cpl back-pressure, or a
--            context write that has waited 4 cycles wins the bank)
-- sdb        SDB FIS that the port layer sends, or 0
-- status     the port layer sends a status message for status_tag, a
--            stray one when status_stray
procedure clock(request: boolean; send: boolean; stall: boolean;
                sdb: sdb_message_t; status: boolean;
                status_tag: tag_t; status_stray: boolean);
var
  kind: array [ncq_t] of bit_kind_t;
  advance: boolean;
  n: ncq_t;
  entry: ncq_entry_t;
  accept: boolean;
  ncq_bank_busy: boolean;
  allocate: boolean;
  offered: boolean;
  first_offer: boolean;
  frame_sent: boolean;
  sent: command_t;
  clear_outstanding: boolean;
  cleared_tag: tag_t;
  push_release: boolean;
  pushed: command_t;
  release_written: boolean;
  released: command_t;
  next_front: front_t;
  next_stage2: stage_t;
  next_stage3: stage_t;
  next_stage4: accepted_t;
  next_stage5: accepted_t;
begin
  for i: ncq_t do
    kind[i] := bit_kind(sdb, i);
  endfor;
  if sdb_strays(sdb) | status & status_stray then
    strays_left := strays_left - 1;
  endif;

  advance := matcher_advances(stall);
  ncq_bank_busy := false;
  clear_outstanding := false;
  push_release := false;
  release_written := false;
  frame_sent := false;

  next_front := front;
  next_stage2 := stage2;
  next_stage3 := stage3;
  next_stage4 := stage4;
  next_stage5 := stage5;

  if advance then
    -- Cycle 5: release, after the context read has finished
    if stage5.valid then
      push_release := true;
      pushed.tag := stage5.tag;
      pushed.ncq := stage5.ncq;
    endif;

    -- Cycle 4: context read, which gives the NCQ tag to release
    next_stage5 := stage4;
    if stage4.valid then
      next_stage5.ncq := context_ncq[stage4.tag];
    endif;

    -- Cycle 3: the pool base added, outstanding bit tested and cleared
    clear_accepted(next_stage4);
    if stage3.valid then
      accept := !stage3.sdb | stage3.entry_valid;
      if accept then
        if FAULT = 3 then
          accept := stage3.tested;
        else
          accept := outstanding[stage3.tag];
        endif;
      endif;

      if accept then
        assert stage3.genuine "stray message completed a command";
        assert stage3.tag = stage3.expected "completion reached the wrong command";
        clear_outstanding := true;
        cleared_tag := stage3.tag;
        next_stage4.valid := true;
        next_stage4.tag := stage3.tag;
      else
        assert !stage3.genuine "genuine message dropped";
      endif;
    endif;

    -- Cycle 2: NCQ bitmap check and NCQ table read, which wins the bank.
    -- The owner check of a status tag always passes with one target.
    next_stage3 := stage2;
    if stage2.valid & stage2.sdb then
      ncq_bank_busy := true;
      entry := ncq_lookup(stage2.ncq);
      next_stage3.entry_valid := ncq_bitmap[stage2.ncq] & entry.valid;
      if next_stage3.entry_valid then
        next_stage3.tag := entry.offset;
      endif;
    endif;
    if FAULT = 3 & next_stage3.valid & (!next_stage3.sdb | next_stage3.entry_valid) then
      next_stage3.tested := outstanding[next_stage3.tag];
    endif;

    -- Cycle 1: status message parsed, or the lowest SDB bit taken
    clear_stage(next_stage2);
    if front.valid then
      next_stage2.valid := true;
      next_stage2.sdb := front.sdb;
      if front.sdb then
        n := lowest_bit(front);
        next_stage2.ncq := n;
        next_stage2.genuine := front.genuine[n];
        if front.genuine[n] then
          next_stage2.expected := front.expected[n];
        endif;
        next_front.bits[n] := false;
        next_front.genuine[n] := false;
        undefine next_front.expected[n];
        if front_bit_count() = 1 then
          clear_front(next_front);
        endif;
      else
        next_stage2.tag := front.tag;
        next_stage2.genuine := front.status_genuine;
        if front.status_genuine then
          next_stage2.expected := front.tag;
        endif;
        clear_front(next_front);
      endif;
    endif;
  endif;

  -- Cycle 0: message captured
  if sdb != 0 then
    next_front.valid := true;
    next_front.sdb := true;
    for i: ncq_t do
      next_front.bits[i] := kind[i] != 0;
      next_front.genuine[i] := kind[i] = 1;
      if kind[i] = 1 then
        next_front.expected[i] := port_tag[i];
        port_held[i] := false;
        undefine port_tag[i];
      endif;
    endfor;
  elsif status then
    next_front.valid := true;
    next_front.sdb := false;
    next_front.tag := status_tag;
    next_front.status_genuine := !status_stray;
    for i: ncq_t do
      if port_held[i] & port_tag[i] = status_tag then
        port_held[i] := false;
        undefine port_tag[i];
      endif;
    endfor;
  endif;

  -- Frame builder
  offered := frame_offered();
  first_offer := offered & !builder_offered;
  if first_offer then
    assert !outstanding[builder[0].tag] "frame offered on an outstanding tag";
  endif;
  if frame_leaves(send) then
    sent := builder[0];
    assert !port_held[sent.ncq] "NCQ tag active twice";
    assert !port_holds_tag(sent.tag) "port layer already holds this tag";
    port_held[sent.ncq] := true;
    port_tag[sent.ncq] := sent.tag;
    frame_sent := true;
  endif;

  -- Allocator, first cycle: the target chosen on its available flag and
  -- its list head read
  allocate := request & allocation_possible();

  -- Release FIFO head: word read, then word written, when the
  -- allocator does not read the bank
  if !allocate & release_count > 0 then
    if release_read_done then
      released := release_fifo[0];
      release_written := true;
    else
      release_read_done := true;
    endif;
  endif;

  -- NCQ queue head: word read, then word written, when the matcher does
  -- not read the table
  if !ncq_bank_busy & ncq_queue_count > 0 then
    if ncq_read_done then
      ncq_table[ncq_queue[0].ncq].valid := true;
      ncq_table[ncq_queue[0].ncq].offset := ncq_queue[0].tag;
      for i: 0..NCQ_QUEUE_DEPTH-1 do
        if i + 1 < NCQ_QUEUE_DEPTH then
          ncq_queue[i] := ncq_queue[i + 1];
        endif;
      endfor;
      undefine ncq_queue[NCQ_QUEUE_DEPTH-1];
      ncq_queue_count := ncq_queue_count - 1;
      ncq_read_done := false;
    else
      ncq_read_done := true;
    endif;
  endif;

  -- Clock edge

  if OUTSTANDING_AT_OFFER & first_offer then
    outstanding[builder[0].tag] := true;
  endif;
  if frame_sent then
    if !OUTSTANDING_AT_OFFER then
      outstanding[sent.tag] := true;
    endif;
    builder[0] := builder[1];
    undefine builder[1];
    builder_count := builder_count - 1;
    builder_offered := false;
  else
    builder_offered := offered;
  endif;

  if late_ncq_write then
    assert ncq_queue_count < NCQ_QUEUE_DEPTH "NCQ queue overflow";
    ncq_queue[ncq_queue_count] := late_write;
    ncq_queue_count := ncq_queue_count + 1;
    late_ncq_write := false;
    undefine late_write;
  endif;

  -- Allocator, second cycle: tag back from the list, lowest free NCQ tag
  -- picked, its NCQ write queued and the command handed to the builder
  if picked then
    assert !owned[picked_tag] "tag handed out twice";
    owned[picked_tag] := true;
    n := 0;
    while ncq_bitmap[n] & n < DEPTH-1 do
      n := n + 1;
    endwhile;
    assert !ncq_bitmap[n] "no NCQ tag free";
    ncq_bitmap[n] := true;
    context_ncq[picked_tag] := n;

    if QUEUE_NCQ_ENTRY_WITH_BIT then
      assert ncq_queue_count < NCQ_QUEUE_DEPTH "NCQ queue overflow";
      ncq_queue[ncq_queue_count].tag := picked_tag;
      ncq_queue[ncq_queue_count].ncq := n;
      ncq_queue_count := ncq_queue_count + 1;
    else
      late_ncq_write := true;
      late_write.tag := picked_tag;
      late_write.ncq := n;
    endif;

    builder[builder_count].tag := picked_tag;
    builder[builder_count].ncq := n;
    builder_count := builder_count + 1;
  endif;

  -- An entry is undefined once read, so that a second read of it fails.
  if allocate then
    picked := true;
    picked_tag := free_list[head];
    undefine free_list[head];
    head := (head + 1) % DEPTH;
  else
    picked := false;
    undefine picked_tag;
  endif;
  chosen_last := allocate;

  if release_written then
    free_list[tail] := released.tag;
    tail := (tail + 1) % DEPTH;
    owned[released.tag] := false;
    ncq_bitmap[released.ncq] := false;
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

  -- The available flag is loaded from the count register, so it lags the
  -- count by one cycle. Allocate and release meet in the count.
  available := free_count > 0;
  if FAULT = 1 then
    free_count := free_count - (allocate ? 1 : 0) + (push_release ? 1 : 0);
  else
    free_count := free_count - (allocate ? 1 : 0) + (release_written ? 1 : 0);
  endif;

  front := next_front;
  stage2 := next_stage2;
  stage3 := next_stage3;
  stage4 := next_stage4;
  stage5 := next_stage5;
end;

ruleset request: boolean; send: boolean; stall: boolean; sdb: sdb_message_t do
  rule "clock"
    inputs_matter(request, send, stall)
    & (sdb = 0 | response_ready(stall) & sdb_allowed(sdb, send))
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
    & response_ready(stall) & status_allowed(status_tag, status_stray, send)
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

invariant "every tag is free, picked or owned"
  free_count + (picked ? 1 : 0) + owned_count() = DEPTH;

invariant "NCQ bitmap matches the owned tags"
  forall n: ncq_t do
    ncq_bitmap[n] =
      exists g: tag_t do owned[g] & context_ncq[g] = n endexists
  endforall;

liveness "every command completes and every tag returns"
  free_count = DEPTH
  & !picked & builder_count = 0 & ncq_queue_count = 0
  & forall n: ncq_t do !port_held[n] endforall
  & !matcher_busy();
