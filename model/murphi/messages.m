-- Segment, boundary and node protocol of the gap tracker, at message level.

const
  NC: 2;                        -- contexts
  NP: 4;                        -- pieces of one stream, joints 1..NP-1
  NS: 2;                        -- slots
  NG: 2;                        -- general nodes
  NR: 2;                        -- reserved tail nodes, one per slot
  QD: 4;                        -- rescan queue entries
  MAX_SWEEPS: 1;
  RELEASE_EARLY: false;         -- true: release the context as soon as the close segment ends

type
  ctx_t: 0..NC-1;
  piece_t: 0..NP-1;
  joint_t: 1..NP-1;
  slot_t: 0..NS-1;
  node_t: 0..NG+NR-1;
  node_opt: 0..NG+NR;           -- NG+NR means none
  count_t: 0..QD;
  job_kind: enum {NONE, SEGMENT, RESCAN};

  slot_r: record
    kind: job_kind;
    ctx: ctx_t;
    piece: piece_t;
    joint: joint_t;
    wait_piece: piece_t;        -- predecessor whose end state starts this segment
    started: boolean;
    scanned: boolean;
  end;

  node_r: record
    used: boolean;
    ctx: ctx_t;
    piece: piece_t;             -- the piece whose windows it holds, or the right piece for a tail node
    tail_only: boolean;         -- reserved node that keeps an in-order tail
    left_open: boolean;
    right_open: boolean;
    holds: 0..2;
  end;

  job_r: record
    ctx: ctx_t;
    joint: joint_t;
  end;

  ctx_r: record
    source_front: 0..NP;        -- smallest unsent piece, as the source sees it
    opened: boolean;            -- stream open in the list head
    closing: boolean;
    released: boolean;
    degraded: boolean;
    state_piece: piece_t;       -- piece whose end state is the in-order state
    state_valid: boolean;
    sent: array [piece_t] of boolean;
    scanned: array [piece_t] of boolean;
    node: array [piece_t] of node_opt;
    tail_node: array [joint_t] of node_opt;
    queued: array [joint_t] of boolean;
    covered: array [joint_t] of 0..2;
  end;

var
  slots: array [slot_t] of slot_r;
  nodes: array [node_t] of node_r;
  queue: array [0..QD-1] of job_r;
  queue_count: count_t;
  ctxs: array [ctx_t] of ctx_r;
  sweeps: 0..MAX_SWEEPS;

-- HELPERS

procedure mark_covered(c: ctx_t; j: joint_t);
begin
  assert ctxs[c].covered[j] = 0 "joint covered twice";
  ctxs[c].covered[j] := 1;
end;

function segments_in_slots(): 0..NS;
var n: 0..NS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].kind = SEGMENT then n := n + 1; endif;
  endfor;
  return n;
end;

function free_slot_exists(): boolean;
begin
  for s: slot_t do
    if slots[s].kind = NONE then return true; endif;
  endfor;
  return false;
end;

procedure clear_node(n: node_t);
begin
  nodes[n].used := false;
  nodes[n].ctx := 0;
  nodes[n].piece := 0;
  nodes[n].tail_only := false;
  nodes[n].left_open := false;
  nodes[n].right_open := false;
  nodes[n].holds := 0;
end;

procedure try_free(n: node_t);
var c: ctx_t; p: piece_t;
begin
  if nodes[n].used & nodes[n].holds = 0 & !nodes[n].left_open & !nodes[n].right_open then
    c := nodes[n].ctx;
    p := nodes[n].piece;
    if nodes[n].tail_only then
      if p > 0 & ctxs[c].tail_node[p] = n then ctxs[c].tail_node[p] := NG+NR; endif;
    else
      if ctxs[c].node[p] = n then ctxs[c].node[p] := NG+NR; endif;
    endif;
    clear_node(n);
  endif;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].kind := NONE;
  slots[s].ctx := 0;
  slots[s].piece := 0;
  slots[s].joint := 1;
  slots[s].wait_piece := 0;
  slots[s].started := false;
  slots[s].scanned := false;
end;

-- every joint whose right side was sent and that is neither covered nor queued is reported, and the
-- context's nodes are let go (held ones leave with their jobs)
procedure report_open_and_release_nodes(c: ctx_t);
begin
  for j: joint_t do
    if ctxs[c].sent[j] & ctxs[c].covered[j] = 0 & !ctxs[c].queued[j] then
      mark_covered(c, j);
    endif;
  endfor;
  for n: node_t do
    if nodes[n].used & nodes[n].ctx = c then
      nodes[n].left_open := false;
      nodes[n].right_open := false;
      try_free(n);
    endif;
  endfor;
end;

function left_window_ready(c: ctx_t; j: joint_t): boolean;
begin
  if ctxs[c].tail_node[j] != NG+NR then
    return ctxs[c].scanned[j-1];
  endif;
  return ctxs[c].node[j-1] != NG+NR & ctxs[c].scanned[j-1];
end;

function left_node(c: ctx_t; j: joint_t): node_t;
begin
  if ctxs[c].tail_node[j] != NG+NR then
    return ctxs[c].tail_node[j];
  endif;
  return ctxs[c].node[j-1];
end;

procedure try_jobs(c: ctx_t);
var l: node_t; r: node_t;
begin
  if !ctxs[c].degraded then
    for j: joint_t do
      if !ctxs[c].queued[j] & ctxs[c].covered[j] = 0 & left_window_ready(c, j)
         & ctxs[c].node[j] != NG+NR & ctxs[c].scanned[j] then
        assert queue_count < QD "rescan queue overflow";
        l := left_node(c, j);
        r := ctxs[c].node[j];
        queue[queue_count].ctx := c;
        queue[queue_count].joint := j;
        queue_count := queue_count + 1;
        ctxs[c].queued[j] := true;
        nodes[l].holds := nodes[l].holds + 1;
        nodes[r].holds := nodes[r].holds + 1;
        nodes[r].left_open := false;
        if nodes[l].tail_only then
          nodes[l].left_open := false;
        else
          nodes[l].right_open := false;
        endif;
      endif;
    endfor;
  endif;
end;

function all_scanned(c: ctx_t): boolean;
begin
  for p: piece_t do
    if ctxs[c].sent[p] & !ctxs[c].scanned[p] then return false; endif;
  endfor;
  return true;
end;

function jobs_outstanding(c: ctx_t): boolean;
begin
  for j: joint_t do
    if ctxs[c].queued[j] & ctxs[c].covered[j] = 0 then return true; endif;
  endfor;
  return false;
end;

procedure release(c: ctx_t);
begin
  report_open_and_release_nodes(c);
  ctxs[c].released := true;
  ctxs[c].opened := false;
  ctxs[c].closing := false;
end;

-- SOURCE AND DISPATCH

ruleset c: ctx_t; p: piece_t; s: slot_t do
  rule "dispatch segment"
    slots[s].kind = NONE & !ctxs[c].sent[p] & queue_count = 0
    & queue_count + 2 * (segments_in_slots() + 1) <= QD
    & (p = 0 | ctxs[c].sent[0])
    & !ctxs[c].released
  ==>
  var in_order: boolean; last: boolean; k: 0..NP; n: node_opt;
  begin
    in_order := (p = ctxs[c].source_front);
    ctxs[c].sent[p] := true;
    k := ctxs[c].source_front;
    while k < NP & ctxs[c].sent[k] do k := k + 1; endwhile;
    ctxs[c].source_front := k;
    last := (k = NP);

    slots[s].kind := SEGMENT;
    slots[s].ctx := c;
    slots[s].piece := p;
    slots[s].started := false;
    slots[s].scanned := false;

    if p = 0 then
      -- open
      ctxs[c].opened := true;
      ctxs[c].degraded := false;
      ctxs[c].state_piece := 0;
      ctxs[c].state_valid := true;
      slots[s].started := true;
    elsif !ctxs[c].opened | ctxs[c].degraded then
      -- no stream state: start from 0 and report the left edge
      ctxs[c].degraded := true;
      if ctxs[c].covered[p] = 0 & !ctxs[c].queued[p] then mark_covered(c, p); endif;
      slots[s].started := true;
    elsif in_order then
      assert ctxs[c].state_valid & ctxs[c].state_piece = p - 1 "in-order state is not the predecessor's";
      mark_covered(c, p);
      slots[s].wait_piece := ctxs[c].state_piece;
      ctxs[c].state_piece := p;
      if p < NP - 1 then
        if ctxs[c].sent[p+1] then
          -- the gap closes: keep this segment's tail in a reserved node
          n := NG+NR;
          for r: NG..NG+NR-1 do
            if n = NG+NR & !nodes[r].used then n := r; endif;
          endfor;
          assert n != NG+NR "no reserved node";
          nodes[n].used := true;
          nodes[n].ctx := c;
          nodes[n].piece := p+1;
          nodes[n].tail_only := true;
          nodes[n].left_open := true;
          ctxs[c].tail_node[p+1] := n;
          k := p + 1;
          while k < NP & ctxs[c].sent[k] do
            ctxs[c].state_piece := k;
            k := k + 1;
          endwhile;
          if k < NP then
            nodes[ctxs[c].node[k-1]].right_open := false;
            try_free(ctxs[c].node[k-1]);
          endif;
        endif;
      endif;
    else
      -- out of order piece
      n := NG+NR;
      for r: 0..NG-1 do
        if n = NG+NR & !nodes[r].used then n := r; endif;
      endfor;
      slots[s].started := true;
      if n = NG+NR then
        ctxs[c].degraded := true;
        report_open_and_release_nodes(c);
      else
        nodes[n].used := true;
        nodes[n].ctx := c;
        nodes[n].piece := p;
        nodes[n].tail_only := false;
        nodes[n].left_open := true;
        nodes[n].right_open := (p < NP - 1);
        ctxs[c].node[p] := n;
        try_free(n);
      endif;
    endif;

    if last then ctxs[c].closing := true; endif;
  end;
endruleset;

-- START OF A WAITING IN-ORDER SEGMENT

ruleset s: slot_t do
  rule "start message"
    slots[s].kind = SEGMENT & !slots[s].started
    & ctxs[slots[s].ctx].scanned[slots[s].wait_piece]
  ==>
  begin
    slots[s].started := true;
  end;
endruleset;

-- SCANNING AND END REPORTS

ruleset s: slot_t do
  rule "scan"
    slots[s].kind != NONE & slots[s].started & !slots[s].scanned
  ==>
  begin
    slots[s].scanned := true;
  end;

  rule "end report"
    slots[s].kind = SEGMENT & slots[s].scanned
  ==>
  var c: ctx_t;
  begin
    c := slots[s].ctx;
    if ctxs[c].released then
      error "end report for a released context";
    endif;
    ctxs[c].scanned[slots[s].piece] := true;
    clear_slot(s);
    try_jobs(c);
    if RELEASE_EARLY & ctxs[c].closing & ctxs[c].source_front = NP then
      release(c);
    endif;
  end;

  rule "rescan end"
    slots[s].kind = RESCAN & slots[s].scanned
  ==>
  var c: ctx_t; j: joint_t; l: node_t; r: node_t;
  begin
    c := slots[s].ctx;
    j := slots[s].joint;
    l := left_node(c, j);
    r := ctxs[c].node[j];
    mark_covered(c, j);
    nodes[l].holds := nodes[l].holds - 1;
    nodes[r].holds := nodes[r].holds - 1;
    try_free(l);
    try_free(r);
    clear_slot(s);
  end;
endruleset;

-- RESCAN JOBS TAKE SLOTS AHEAD OF SEGMENTS

ruleset s: slot_t do
  rule "dispatch rescan"
    slots[s].kind = NONE & queue_count > 0
  ==>
  begin
    slots[s].kind := RESCAN;
    slots[s].ctx := queue[0].ctx;
    slots[s].joint := queue[0].joint;
    slots[s].started := true;
    slots[s].scanned := false;
    for q: 0..QD-2 do
      queue[q] := queue[q+1];
    endfor;
    queue[QD-1].ctx := 0;
    queue[QD-1].joint := 1;
    queue_count := queue_count - 1;
  end;
endruleset;

-- CLOSE

ruleset c: ctx_t do
  rule "release after close"
    !RELEASE_EARLY & ctxs[c].closing & all_scanned(c) & !ctxs[c].released
  ==>
  begin
    try_jobs(c);
    release(c);
  end;
endruleset;

-- TABLE LOAD SWEEP (QUIESCED)

rule "table load sweep"
  sweeps < MAX_SWEEPS & queue_count = 0 & segments_in_slots() = 0 & free_slot_exists()
  & forall s: slot_t do slots[s].kind = NONE endforall
==>
begin
  sweeps := sweeps + 1;
  for c: ctx_t do
    if ctxs[c].opened & !ctxs[c].released then
      report_open_and_release_nodes(c);
      ctxs[c].opened := false;
    endif;
  endfor;
end;

rule "all streams finished"
  forall c: ctx_t do ctxs[c].released endforall
  & forall s: slot_t do slots[s].kind = NONE endforall
==>
begin
end;

-- CHECKS

invariant "a released stream has every joint covered exactly once"
  forall c: ctx_t do
    ctxs[c].released & !jobs_outstanding(c) ->
      forall j: joint_t do ctxs[c].covered[j] = 1 endforall
  endforall;

invariant "a free node is held by no job"
  forall n: node_t do
    !nodes[n].used -> nodes[n].holds = 0
  endforall;

invariant "a piece owns at most one node and its node points back"
  forall c: ctx_t do forall p: piece_t do
    ctxs[c].node[p] != NG+NR ->
      (nodes[ctxs[c].node[p]].used & nodes[ctxs[c].node[p]].ctx = c
       & nodes[ctxs[c].node[p]].piece = p & !nodes[ctxs[c].node[p]].tail_only)
  endforall endforall;

invariant "a queued job names held nodes"
  forall q: 0..QD-1 do
    q < queue_count ->
      (nodes[left_node(queue[q].ctx, queue[q].joint)].holds > 0
       & nodes[ctxs[queue[q].ctx].node[queue[q].joint]].holds > 0)
  endforall;

-- START

startstate
begin
  for s: slot_t do clear_slot(s); endfor;
  for n: node_t do clear_node(n); endfor;
  for q: 0..QD-1 do
    queue[q].ctx := 0;
    queue[q].joint := 1;
  endfor;
  queue_count := 0;
  sweeps := 0;
  for c: ctx_t do
    ctxs[c].source_front := 0;
    ctxs[c].opened := false;
    ctxs[c].closing := false;
    ctxs[c].released := false;
    ctxs[c].degraded := false;
    ctxs[c].state_piece := 0;
    ctxs[c].state_valid := false;
    for p: piece_t do
      ctxs[c].sent[p] := false;
      ctxs[c].scanned[p] := false;
      ctxs[c].node[p] := NG+NR;
    endfor;
    for j: joint_t do
      ctxs[c].tail_node[j] := NG+NR;
      ctxs[c].queued[j] := false;
      ctxs[c].covered[j] := 0;
    endfor;
  endfor;
end;
