-- Tag ownership across command issue, completion, release, apply and core reset

const
  TAG_COUNT: 3;
  NCQ_COUNT: 2;
  COMMAND_COUNT: 4;
  SAS_LIMIT: 2;
  SATA_LIMIT: 2;

  -- Two rules that the model found necessary. Set either to false to see
  -- its counterexample.
  -- The NCQ entry is queued, where the matcher's table read finds it, in the
  -- same cycle as the NCQ bit is set.
  NCQ_ENTRY_WITH_BIT: true;
  -- A frame waits while the matcher holds an untested message naming its tag.
  HOLD_CROSSING_FRAME: true;

  -- Deliberate faults, each of which must make the check fail:
  -- 1 the matcher never clears the outstanding bit
  -- 2 the matcher skips the owner check against pl_rsp_target
  -- 3 an apply ignores the free counts
  -- 4 a release is written without clearing the NCQ bit
  -- 5 a released SATA tag is never written back
  FAULT: 0;

  SAS: 0;
  SATA: 1;

type
  target_t: 0..1;
  tag_t: 0..TAG_COUNT-1;
  ncq_t: 0..NCQ_COUNT-1;
  depth_t: 0..TAG_COUNT;
  command_t: scalarset(COMMAND_COUNT);

  host_state_t: enum { host_idle, host_queued, host_sent };
  stage_t: enum { stage_empty, stage_decoded, stage_allocated, stage_written };

  issue_t: record
    stage: stage_t;
    command: command_t;
    target: target_t;
    tag: tag_t;
    ncq: ncq_t;
  end;

  context_t: record
    command: command_t;
    target: target_t;
    ncq: ncq_t;
  end;

  ncq_entry_t: record
    valid: boolean;
    offset: ncq_t;
  end;

  -- What the port layer holds for a global tag. An entry from before a core
  -- reset is stale, because the block has forgotten it.
  port_entry_t: record
    held: boolean;
    stale: boolean;
    target: target_t;
    ncq: ncq_t;
    command: command_t;
  end;

  -- SDB FIS being expanded. A bit is genuine when the port layer held a
  -- command on that NCQ tag when it sent the FIS.
  sdb_t: record
    active: boolean;
    target: target_t;
    bits: array [ncq_t] of boolean;
    genuine: array [ncq_t] of boolean;
    command: array [ncq_t] of command_t;
  end;

var
  host: array [command_t] of host_state_t;
  issue: issue_t;

  applied: array [target_t] of depth_t;
  free: array [tag_t] of boolean;
  ncq_active: array [ncq_t] of boolean;
  releasing: array [tag_t] of boolean;

  context: array [tag_t] of context_t;
  ncq_table: array [ncq_t] of ncq_entry_t;
  outstanding: array [tag_t] of boolean;

  sdb: sdb_t;
  port: array [tag_t] of port_entry_t;
  reset_used: boolean;

-- Pools

function pool_base(t: target_t): depth_t;
begin
  if t = SAS then
    return 0;
  endif;
  return applied[SAS];
end;

function in_pool(t: target_t; g: tag_t): boolean;
begin
  return g >= pool_base(t) & g < pool_base(t) + applied[t];
end;

function in_any_pool(g: tag_t): boolean;
begin
  return in_pool(SAS, g) | in_pool(SATA, g);
end;

function port_holds_ncq(n: ncq_t): boolean;
begin
  return exists g: tag_t do
    port[g].held & port[g].target = SATA & port[g].ncq = n
  endexists;
end;

function stale_port_entries(): boolean;
begin
  return exists g: tag_t do port[g].held & port[g].stale endexists;
end;

-- Port layer bookkeeping

procedure port_forget(g: tag_t);
begin
  port[g].held := false;
  port[g].stale := false;
  undefine port[g].target;
  undefine port[g].ncq;
  undefine port[g].command;
end;

procedure clear_sdb();
begin
  sdb.active := false;
  undefine sdb.target;
  for n: ncq_t do
    sdb.bits[n] := false;
    sdb.genuine[n] := false;
    undefine sdb.command[n];
  endfor;
end;

procedure clear_issue();
begin
  issue.stage := stage_empty;
  undefine issue.command;
  undefine issue.target;
  undefine issue.tag;
  undefine issue.ncq;
end;

-- Completion matcher

-- Owner check against the pool of pl_rsp_target in cycle 2, then the
-- outstanding bit in cycle 3
function accepted(t: target_t; g: tag_t): boolean;
begin
  if !in_pool(t, g) & FAULT != 2 then
    return false;
  endif;
  return outstanding[g];
end;

procedure complete(g: tag_t; genuine: boolean; c: command_t);
var
  owner: command_t;
begin
  owner := context[g].command;
  assert genuine "stray message completed a command";
  assert owner = c "completion reached the wrong command";
  assert host[owner] = host_sent "completion for a command not in flight";
  host[owner] := host_idle;

  if FAULT != 1 then
    outstanding[g] := false;
  endif;

  assert !releasing[g] "tag released twice";
  releasing[g] := true;
end;

procedure match_tag(t: target_t; g: tag_t; genuine: boolean; c: command_t);
begin
  if accepted(t, g) then
    complete(g, genuine, c);
  else
    assert !genuine "genuine response dropped";
  endif;
end;

procedure match_ncq(n: ncq_t; genuine: boolean; c: command_t);
var
  g: 0..TAG_COUNT;
begin
  if sdb.target = SATA & ncq_active[n] & ncq_table[n].valid then
    g := pool_base(SATA) + ncq_table[n].offset;
    assert g < TAG_COUNT "NCQ entry outside the tags";
    if accepted(SATA, g) then
      complete(g, genuine, c);
      return;
    endif;
  endif;

  assert !genuine "genuine SDB bit dropped";
end;

-- Start and core reset

procedure core_reset();
begin
  clear_issue();

  for t: target_t do
    applied[t] := 0;
  endfor;

  for g: tag_t do
    free[g] := false;
    releasing[g] := false;
    outstanding[g] := false;
    undefine context[g];
  endfor;

  for n: ncq_t do
    ncq_active[n] := false;
  endfor;

  clear_sdb();

  -- Every command in flight is lost.
  for c: command_t do
    host[c] := host_idle;
  endfor;

  for g: tag_t do
    if port[g].held then
      port[g].stale := true;
    endif;
  endfor;
end;

startstate "power on"
begin
  for g: tag_t do
    port[g].held := false;
    port[g].stale := false;
  endfor;

  -- Power-up contents do not matter before the first apply clears the table.
  for n: ncq_t do
    ncq_table[n].valid := false;
    undefine ncq_table[n].offset;
  endfor;

  core_reset();
  reset_used := false;
end;

rule "core reset"
  !reset_used
==>
begin
  core_reset();
  reset_used := true;
end;

-- Host and request decoder

ruleset c: command_t; t: target_t do
  rule "host sends a request"
    host[c] = host_idle & issue.stage = stage_empty
  ==>
  begin
    host[c] := host_queued;
    issue.stage := stage_decoded;
    issue.command := c;
    issue.target := t;
  end;
end;

rule "decoder answers a disabled target"
  issue.stage = stage_decoded & applied[issue.target] = 0
==>
begin
  host[issue.command] := host_idle;
  clear_issue();
end;

ruleset g: tag_t; n: ncq_t do
  rule "allocate"
    issue.stage = stage_decoded
    & applied[issue.target] > 0
    & in_pool(issue.target, g)
    & free[g]
    & (issue.target = SAS ->
         n = 0)
    & (issue.target = SATA ->
         n < applied[SATA] & !ncq_active[n]
         & forall m: ncq_t do m < n -> ncq_active[m] endforall)
  ==>
  begin
    free[g] := false;
    issue.tag := g;
    if issue.target = SATA then
      ncq_active[n] := true;
      issue.ncq := n;
      if NCQ_ENTRY_WITH_BIT then
        ncq_table[n].valid := true;
        ncq_table[n].offset := g - pool_base(SATA);
      endif;
    endif;
    issue.stage := stage_allocated;
  end;
end;

-- Context and segments written before the frame
rule "store written"
  issue.stage = stage_allocated
==>
begin
  context[issue.tag].command := issue.command;
  context[issue.tag].target := issue.target;
  if issue.target = SATA then
    context[issue.tag].ncq := issue.ncq;
    if !NCQ_ENTRY_WITH_BIT then
      ncq_table[issue.ncq].valid := true;
      ncq_table[issue.ncq].offset := issue.tag - pool_base(SATA);
    endif;
  endif;
  issue.stage := stage_written;
end;

rule "frame sent"
  issue.stage = stage_written
  & !(HOLD_CROSSING_FRAME & issue.target = SATA
      & sdb.active & sdb.target = SATA & sdb.bits[issue.ncq])
==>
var
  g: tag_t;
begin
  g := issue.tag;
  assert !outstanding[g] "frame sent on an outstanding tag";
  assert !port[g].held "port layer already holds this tag";
  if issue.target = SATA then
    assert !port_holds_ncq(issue.ncq) "NCQ tag active twice";
  endif;

  outstanding[g] := true;
  port[g].held := true;
  port[g].target := issue.target;
  port[g].command := issue.command;
  if issue.target = SATA then
    port[g].ncq := issue.ncq;
  endif;
  host[issue.command] := host_sent;
  clear_issue();
end;

-- Port layer messages

-- SSP RESPONSE or port status message for a command the port layer holds
ruleset g: tag_t; status_message: boolean do
  rule "response for a held command"
    !sdb.active & port[g].held
    & (port[g].target = SAS | status_message)
  ==>
  var
    genuine: boolean;
    c: command_t;
    t: target_t;
  begin
    genuine := !port[g].stale;
    t := port[g].target;
    if genuine then
      c := port[g].command;
    endif;
    port_forget(g);
    match_tag(t, g, genuine, c);
  end;
end;

-- Duplicate, stray or misrouted SSP RESPONSE or status message
ruleset t: target_t; g: tag_t do
  rule "stray response"
    !sdb.active & !(port[g].held & port[g].target = t)
  ==>
  var
    c: command_t;
  begin
    match_tag(t, g, false, c);
  end;
end;

-- SDB FIS. Per NCQ tag: 0 bit clear, 1 bit for the command that the port
-- layer holds on it, 2 stray bit for an NCQ tag it does not hold.
ruleset t: target_t; kind0: 0..2; kind1: 0..2 do
  rule "SDB FIS"
    !sdb.active
    & (kind0 != 0 | kind1 != 0)
    & (kind0 = 1 -> t = SATA & port_holds_ncq(0))
    & (kind1 = 1 -> t = SATA & port_holds_ncq(1))
    & (kind0 = 2 -> !(t = SATA & port_holds_ncq(0)))
    & (kind1 = 2 -> !(t = SATA & port_holds_ncq(1)))
  ==>
  var
    kind: array [ncq_t] of 0..2;
  begin
    kind[0] := kind0;
    kind[1] := kind1;
    sdb.active := true;
    sdb.target := t;
    for n: ncq_t do
      sdb.bits[n] := kind[n] != 0;
      if kind[n] = 1 then
        for g: tag_t do
          if port[g].held & port[g].target = SATA & port[g].ncq = n then
            sdb.genuine[n] := !port[g].stale;
            if !port[g].stale then
              sdb.command[n] := port[g].command;
            endif;
            port_forget(g);
          endif;
        endfor;
      endif;
    endfor;
  end;
end;

-- The matcher takes the lowest set bit first.
rule "SDB bit matched"
  sdb.active
==>
var
  n: ncq_t;
  found: boolean;
begin
  found := false;
  for i: ncq_t do
    if !found & sdb.bits[i] then
      n := i;
      found := true;
    endif;
  endfor;

  match_ncq(n, sdb.genuine[n], sdb.command[n]);

  sdb.bits[n] := false;
  sdb.genuine[n] := false;
  undefine sdb.command[n];
  if !exists i: ncq_t do sdb.bits[i] endexists then
    clear_sdb();
  endif;
end;

-- Software aborts the commands that the port layer still holds after a core reset.
ruleset g: tag_t do
  rule "port layer aborts a stale command"
    port[g].held & port[g].stale
  ==>
  begin
    port_forget(g);
  end;
end;

-- Release written to the free list

ruleset g: tag_t do
  rule "release written"
    releasing[g] & !(FAULT = 5 & context[g].target = SATA)
  ==>
  begin
    assert !free[g] "released tag already free";
    assert in_any_pool(g) "released tag outside every pool";
    free[g] := true;
    if context[g].target = SATA & FAULT != 4 then
      ncq_active[context[g].ncq] := false;
    endif;
    releasing[g] := false;
    undefine context[g];
  end;
end;

-- Apply

-- Software does not apply while the port layer still holds commands from
-- before a core reset. The apply itself waits for an empty decoder.
ruleset sas_depth: depth_t; sata_depth: depth_t do
  rule "apply"
    issue.stage != stage_decoded & !stale_port_entries()
  ==>
  var
    idle: boolean;
  begin
    -- The release FIFO is empty whenever every free count equals its depth,
    -- because a release counts only once written. NCQ writes take effect at
    -- once here, so the rule's queue condition is not modelled.
    idle := issue.stage = stage_empty
            & (FAULT = 3 | forall g: tag_t do in_any_pool(g) -> free[g] endforall);

    if idle & sas_depth <= SAS_LIMIT & sata_depth <= SATA_LIMIT
       & sas_depth + sata_depth <= TAG_COUNT then
      for g: tag_t do
        assert !outstanding[g] "apply accepted with a tag outstanding";
      endfor;

      applied[SAS] := sas_depth;
      applied[SATA] := sata_depth;
      for g: tag_t do
        free[g] := in_any_pool(g);
      endfor;
      for n: ncq_t do
        ncq_active[n] := false;
        ncq_table[n].valid := false;
        undefine ncq_table[n].offset;
      endfor;
    endif;
  end;
end;

-- Ownership

invariant "every pool tag has exactly one owner"
  forall g: tag_t do
    in_any_pool(g) ->
      ((free[g] ? 1 : 0)
       + (issue.stage != stage_empty & issue.stage != stage_decoded
          & issue.tag = g ? 1 : 0)
       + (outstanding[g] ? 1 : 0)
       + (releasing[g] ? 1 : 0)) = 1
  endforall;

invariant "tags outside the pools are idle"
  forall g: tag_t do
    !in_any_pool(g) -> !free[g] & !outstanding[g] & !releasing[g]
  endforall;

invariant "NCQ bitmap matches the commands holding NCQ tags"
  forall n: ncq_t do
    ncq_active[n] =
      ((issue.stage = stage_allocated | issue.stage = stage_written)
       & issue.target = SATA & issue.ncq = n
       | exists g: tag_t do
           (outstanding[g] | releasing[g])
           & context[g].target = SATA & context[g].ncq = n
         endexists)
  endforall;

-- A genuine SDB bit still waiting in the matcher
function awaiting_sdb(g: tag_t): boolean;
begin
  return outstanding[g]
         & context[g].target = SATA
         & sdb.active & sdb.target = SATA
         & sdb.genuine[context[g].ncq]
         & sdb.command[context[g].ncq] = context[g].command;
end;

invariant "port layer and block agree on outstanding commands"
  forall g: tag_t do
    ((port[g].held & !port[g].stale) | awaiting_sdb(g)) = outstanding[g]
    & (port[g].held & !port[g].stale ->
         port[g].target = context[g].target
         & port[g].command = context[g].command)
  endforall;

invariant "sent commands are outstanding"
  forall c: command_t do
    host[c] = host_sent ->
      exists g: tag_t do outstanding[g] & context[g].command = c endexists
  endforall;

liveness "every command completes and every tag returns"
  forall c: command_t do host[c] = host_idle endforall
  & issue.stage = stage_empty
  & !sdb.active
  & forall g: tag_t do in_any_pool(g) -> free[g] endforall;
