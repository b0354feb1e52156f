-- List-head read-modify-write pipeline of the gap tracker, cycle by cycle.

const
  NC: 2;                        -- contexts (list-head addresses)
  NV: 4;                        -- values a list head can take, modulo
  QN: 2;                        -- requests waiting at the pipeline's input
  BYPASS: true;                 -- forward the word being written to the request being modified

type
  ctx_t: 0..NC-1;
  value_t: 0..NV-1;
  stage_r: record
    busy: boolean;
    ctx: ctx_t;
    value: value_t;             -- read data (modify stage) or data to write (write stage)
  end;

var
  memory: array [ctx_t] of value_t;
  ghost: array [ctx_t] of value_t;       -- list head after every request so far, applied in order
  waiting: array [0..QN-1] of ctx_t;
  waiting_count: 0..QN;
  read_stage: stage_r;          -- address issued, macro port used this cycle
  modify_stage: stage_r;        -- read data back, new word formed
  write_stage: stage_r;         -- new word written, macro port used this cycle
  sweeping: boolean;
  sweep_index: 0..NC;
  sweeps: 0..1;

procedure clear_stage(var st: stage_r);
begin
  st.busy := false;
  st.ctx := 0;
  st.value := 0;
end;

-- one clock edge; arrival is a new request (ctx) or none (NC)
ruleset arrival: 0..NC do
  rule "clock"
    !sweeping
  ==>
  var port_free: boolean; read_data: value_t; next_value: value_t;
  begin
    -- write stage leaves, writing its word
    if write_stage.busy then
      memory[write_stage.ctx] := write_stage.value;
    endif;

    -- modify stage moves to write
    if modify_stage.busy then
      next_value := (modify_stage.value + 1) % NV;
      assert modify_stage.value = ghost[modify_stage.ctx] "list-head read missed an earlier update";
      ghost[modify_stage.ctx] := next_value;
      write_stage.busy := true;
      write_stage.ctx := modify_stage.ctx;
      write_stage.value := next_value;
      clear_stage(modify_stage);
    else
      clear_stage(write_stage);
    endif;

    -- the macro port serves the write first, so a read waits while a write is due
    port_free := !write_stage.busy;

    -- read stage moves to modify, with the word in flight forwarded
    if read_stage.busy then
      read_data := memory[read_stage.ctx];
      if BYPASS & write_stage.busy & write_stage.ctx = read_stage.ctx then
        read_data := write_stage.value;
      endif;
      modify_stage.busy := true;
      modify_stage.ctx := read_stage.ctx;
      modify_stage.value := read_data;
      clear_stage(read_stage);
    endif;

    -- issue the oldest waiting request
    if waiting_count > 0 & port_free then
      read_stage.busy := true;
      read_stage.ctx := waiting[0];
      read_stage.value := 0;
      for q: 0..QN-2 do waiting[q] := waiting[q+1]; endfor;
      waiting[QN-1] := 0;
      waiting_count := waiting_count - 1;
    endif;

    if arrival < NC & waiting_count < QN then
      waiting[waiting_count] := arrival;
      waiting_count := waiting_count + 1;
    endif;
  end;
endruleset;

-- SWEEP, STARTED ONLY WITH THE PIPELINE EMPTY

rule "start sweep"
  !sweeping & sweeps = 0 & !read_stage.busy & !modify_stage.busy & !write_stage.busy & waiting_count = 0
==>
begin
  sweeping := true;
  sweep_index := 0;
  sweeps := 1;
end;

rule "sweep write"
  sweeping
==>
begin
  memory[sweep_index] := 0;
  ghost[sweep_index] := 0;
  if sweep_index = NC - 1 then
    sweeping := false;
    sweep_index := 0;
  else
    sweep_index := sweep_index + 1;
  endif;
end;

invariant "memory holds the last write once the pipeline drains"
  (!read_stage.busy & !modify_stage.busy & !write_stage.busy & !sweeping) ->
    forall c: ctx_t do memory[c] = ghost[c] endforall;

startstate
begin
  for c: ctx_t do
    memory[c] := 0;
    ghost[c] := 0;
  endfor;
  for q: 0..QN-1 do waiting[q] := 0; endfor;
  waiting_count := 0;
  clear_stage(read_stage);
  clear_stage(modify_stage);
  clear_stage(write_stage);
  sweeping := false;
  sweep_index := 0;
  sweeps := 0;
end;
