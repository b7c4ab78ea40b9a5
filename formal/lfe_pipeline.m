-- CONSTANTS

const
  NUM_SELECTORS : 2;
  NUM_PARTITIONS : 2;
  KEYS_PER_SELECTOR : 2;              -- keys offered per selector per trace
  COMMITS : 2;
  RESETS : 1;
  EPOCHS : 2;                         -- stands for the 7-bit epoch
  QUEUE_DEPTH : 3;
  OUTPUT_DEPTH : 2;                   -- 4 in the design
  WRITE_GAP : 2;                      -- one cache write per 2 decision cycles, 4 in the design
  SWEEP_SLOTS : 2;                    -- commit sweep write slots
  OUR_SWEEP_SLOT : 0;                 -- the slot that writes our set
  RESET_SWEEP_CYCLES : 2;
  DRAIN_BOUND : 30;                   -- quiet cycles within which every accepted key gets its result
  WRITE_STAGES : 5;                   -- decision to write edge with a partition latency of 1
  ASSEMBLE_STAGE : 2;                 -- stage that holds the context when F2 assembles the row
  EPOCH_WITH_BOUNDARIES : true;       -- second review case 2
  READY_WAITS_FOR_TABLE : true;       -- second review case 4
  SWEEP_TAKES_EVERY_SLOT : true;      -- false lets contention fills go first during a sweep
  APPLY_AFTER_SWEEP_WRITES : true;    -- false applies a staged commit once the last sweep slot is taken

-- TYPES

type
  selector_t : 0..NUM_SELECTORS-1;
  partition_t : 0..NUM_PARTITIONS-1;
  key_t : 0..1;
  way_index_t : 0..1;
  tag_t : 0..KEYS_PER_SELECTOR-1;
  count_t : 0..KEYS_PER_SELECTOR;
  epoch_t : 0..EPOCHS-1;
  stage_t : 0..WRITE_STAGES-1;
  table_t : 0..COMMITS;               -- ghost: commits applied so far

  -- a next hop is known by the key and the table that answered (ghost)
  way_t : record
    valid : boolean;
    epoch : epoch_t;
    key : key_t;
    result_key : key_t;
    result_table : table_t;
    result_programmed : boolean;
  end;

  row_t : array [way_index_t] of way_t;

  request_t : record
    key : key_t;
    tag : tag_t;
    partition : partition_t;
    epoch : epoch_t;                  -- request epoch
    route_table : table_t;            -- ghost: table of the boundaries used
    programmed : boolean;             -- ghost: boundaries loaded by a commit
    victim : way_index_t;
    kept_valid : boolean;             -- the way that stays, flattened to keep the C small
    kept_epoch : epoch_t;
    kept_key : key_t;
    kept_result_key : key_t;
    kept_result_table : table_t;
    kept_result_programmed : boolean;
  end;

  return_t : record
    valid : boolean;
    selector : selector_t;
    tag : tag_t;
  end;

  answer_t : record
    valid : boolean;
    key : key_t;
    table : table_t;
    programmed : boolean;
  end;

  write_kind_t : enum { NoWrite, Fill, SweepOurs, SweepOther };
  write_t : record
    kind : write_kind_t;
    partition : partition_t;
    request : request_t;
    row : row_t;
  end;

  selector_state_t : record
    skid : array [0..1] of request_t;
    skid_count : 0..2;
    read_valid : boolean;
    read_hit : boolean;
    read : request_t;
    queue : array [0..QUEUE_DEPTH-1] of request_t;
    queue_count : 0..QUEUE_DEPTH;
    output : array [0..OUTPUT_DEPTH-1] of tag_t;
    output_count : 0..OUTPUT_DEPTH;
    issue : request_t;
    alternate : way_index_t;
    returned : return_t;
    waited : 0..NUM_SELECTORS;
    offered : count_t;
    outstanding : array [tag_t] of boolean;
  end;

  state_t : record
    selector : array [selector_t] of selector_state_t;
    top : selector_t;
    grant : array [partition_t] of return_t;
    contention : array [partition_t] of boolean;
    request_valid : array [partition_t] of boolean;
    request_key : array [partition_t] of key_t;
    request_table : array [partition_t] of table_t;
    request_programmed : array [partition_t] of boolean;
    record_due : array [partition_t] of return_t;
    record_answer : array [partition_t] of return_t;
    answer : array [partition_t] of answer_t;       -- partition side, not reset by rst_n
    result : array [partition_t] of answer_t;       -- R1
    result_record : array [partition_t] of return_t;
    writes : array [stage_t] of write_t;
    fill_top : partition_t;
    ram : row_t;
    epoch : epoch_t;
    table : table_t;
    route : array [key_t] of partition_t;
    programmed : boolean;
    staged : boolean;
    staged_route : array [key_t] of partition_t;
    sweep_left : 0..SWEEP_SLOTS;
    reset_sweep : 0..RESET_SWEEP_CYCLES;
    table_ready : boolean;
    quiet : 0..DRAIN_BOUND;
    commits_left : 0..COMMITS;
    resets_left : 0..RESETS;
  end;

var
  now : state_t;

-- FUNCTIONS

function writing () : boolean;
begin
  return now.writes[WRITE_STAGES-1].kind != NoWrite | now.reset_sweep > 0;
end;

function sweeping () : boolean;
begin
  if now.sweep_left > 0 then
    return true;
  end;
  if !APPLY_AFTER_SWEEP_WRITES then
    return false;
  end;
  for i : stage_t do
    if now.writes[i].kind = SweepOurs | now.writes[i].kind = SweepOther then
      return true;
    end;
  end;
  return false;
end;

function ready (i : selector_t) : boolean;
begin
  return now.selector[i].skid_count < 2
       & now.reset_sweep = 0
       & (now.table_ready | !READY_WAITS_FOR_TABLE);
end;

function empty_way () : way_t;
var w : way_t;
begin
  w.valid := false;
  undefine w.epoch;
  undefine w.key;
  undefine w.result_key;
  undefine w.result_table;
  undefine w.result_programmed;
  return w;
end;

procedure clear_way (var w : way_t);
begin
  w := empty_way();
end;

function kept_way (r : request_t) : way_t;
var w : way_t;
begin
  w := empty_way();
  if r.kept_valid then
    w.valid := true;
    w.epoch := r.kept_epoch;
    w.key := r.kept_key;
    w.result_key := r.kept_result_key;
    w.result_table := r.kept_result_table;
    w.result_programmed := r.kept_result_programmed;
  end;
  return w;
end;

procedure keep_way (var r : request_t; w : way_t);
begin
  r.kept_valid := w.valid;
  if w.valid then
    r.kept_epoch := w.epoch;
    r.kept_key := w.key;
    r.kept_result_key := w.result_key;
    r.kept_result_table := w.result_table;
    r.kept_result_programmed := w.result_programmed;
  else
    undefine r.kept_epoch;
    undefine r.kept_key;
    undefine r.kept_result_key;
    undefine r.kept_result_table;
    undefine r.kept_result_programmed;
  end;
end;

procedure clear_write (var w : write_t);
begin
  w.kind := NoWrite;
  undefine w.partition;
  undefine w.request;
  undefine w.row;
end;

procedure clear_return (var r : return_t);
begin
  r.valid := false;
  undefine r.selector;
  undefine r.tag;
end;

procedure clear_answer (var a : answer_t);
begin
  a.valid := false;
  undefine a.key;
  undefine a.table;
  undefine a.programmed;
end;

procedure clear_selector (var t : selector_state_t);
begin
  undefine t.skid;
  t.skid_count := 0;
  t.read_valid := false;
  undefine t.read_hit;
  undefine t.read;
  undefine t.queue;
  t.queue_count := 0;
  undefine t.output;
  t.output_count := 0;
  undefine t.issue;
  t.alternate := 0;
  clear_return(t.returned);
  t.waited := 0;
  for g : tag_t do
    t.outstanding[g] := false;
  end;
end;

-- clk domain reset, partitions and RAM contents untouched
procedure reset_clk (var s : state_t);
begin
  for i : selector_t do
    clear_selector(s.selector[i]);
  end;
  s.top := 0;
  for p : partition_t do
    clear_return(s.grant[p]);
    s.contention[p] := false;
    s.request_valid[p] := false;
    undefine s.request_key[p];
    undefine s.request_table[p];
    undefine s.request_programmed[p];
    clear_return(s.record_due[p]);
    clear_return(s.record_answer[p]);
    clear_answer(s.result[p]);
    clear_return(s.result_record[p]);
  end;
  for w : stage_t do
    clear_write(s.writes[w]);
  end;
  s.fill_top := 0;
  s.epoch := 0;
  for k : key_t do
    s.route[k] := 0;
    undefine s.staged_route[k];
  end;
  s.programmed := false;
  s.staged := false;
  s.sweep_left := 0;
  s.reset_sweep := RESET_SWEEP_CYCLES;
  s.table_ready := false;
end;

function result_ok (w : way_t; t : table_t) : boolean;
begin
  return w.result_key = w.key & w.result_table = t & w.result_programmed;
end;

-- CLOCK

ruleset offer0 : 0..2; offer1 : 0..2; commit : 0..2; reset_pulse : boolean do
rule "clk cycle"
  (offer0 = 2 | ready(0) & now.selector[0].offered < KEYS_PER_SELECTOR)
  & (offer1 = 2 | ready(1) & now.selector[1].offered < KEYS_PER_SELECTOR)
  & (commit = 2 | now.commits_left > 0 & !now.staged)
  & (!reset_pulse | now.resets_left > 0 & offer0 = 2 & offer1 = 2 & commit = 2)
==>
var
  s : state_t;
  n : state_t;
  offer : array [selector_t] of 0..2;
  requesters : 0..NUM_SELECTORS;
  winner : return_t;
  granted : array [selector_t] of boolean;
  chosen : selector_t;
  found : boolean;
  hit : boolean;
  hit_way : way_index_t;
  victim : way_index_t;
  compare_epoch : epoch_t;
  lookup : request_t;
  request : request_t;
  decided : boolean;
  fill_partition : partition_t;
  answer : answer_t;
  w : write_t;
  row : row_t;
begin
  s := now;
  n := now;
  offer[0] := offer0;
  offer[1] := offer1;

  if reset_pulse then
    -- RESET
    reset_clk(n);
    n.resets_left := s.resets_left - 1;
    n.quiet := 0;
    for p : partition_t do
      n.answer[p].valid := s.request_valid[p];
      if s.request_valid[p] then
        n.answer[p].key := s.request_key[p];
        n.answer[p].table := s.request_table[p];
        n.answer[p].programmed := s.request_programmed[p];
      else
        clear_answer(n.answer[p]);
      end;
    end;
    now := n;
  else

    -- EPOCH AND COMMIT
    -- new boundaries send each key to its own partition, or swap them
    if commit != 2 then
      n.staged := true;
      n.staged_route[0] := commit;
      n.staged_route[1] := 1 - commit;
      n.commits_left := s.commits_left - 1;
    end;

    if s.reset_sweep > 0 then
      n.reset_sweep := s.reset_sweep - 1;
      for v : way_index_t do
        clear_way(n.ram[v]);
      end;
    elsif s.staged & !sweeping() then
      n.epoch := (s.epoch + 1) % EPOCHS;
      n.table := s.table + 1;
      n.route := s.staged_route;
      n.programmed := true;
      n.staged := false;
      for k : key_t do
        undefine n.staged_route[k];
      end;
      n.sweep_left := SWEEP_SLOTS;
      n.table_ready := true;
    end;

    -- ARBITERS
    for i : selector_t do
      granted[i] := false;
    end;
    for p : partition_t do
      requesters := 0;
      found := false;
      clear_return(winner);
      for d : selector_t do
        chosen := (s.top + d) % NUM_SELECTORS;
        if s.selector[chosen].queue_count > 0 then
          if s.selector[chosen].queue[0].partition = p then
            requesters := requesters + 1;
            if !found then
              found := true;
              winner.valid := true;
              winner.selector := chosen;
              winner.tag := s.selector[chosen].queue[0].tag;
              granted[chosen] := true;
            end;
          end;
        end;
      end;
      n.grant[p] := winner;
      n.contention[p] := requesters >= 2;
    end;
    n.top := (s.top + 1) % NUM_SELECTORS;

    -- CROSSBAR AND PARTITIONS
    for p : partition_t do
      n.request_valid[p] := s.grant[p].valid;
      n.record_due[p] := s.grant[p];
      if s.grant[p].valid then
        request := s.selector[s.grant[p].selector].issue;
        n.request_key[p] := request.key;
        n.request_table[p] := request.route_table;
        n.request_programmed[p] := request.programmed;
      else
        undefine n.request_key[p];
        undefine n.request_table[p];
        undefine n.request_programmed[p];
      end;

      -- partition answers one cycle after the request cycle
      n.answer[p].valid := s.request_valid[p];
      if s.request_valid[p] then
        n.answer[p].key := s.request_key[p];
        n.answer[p].table := s.request_table[p];
        n.answer[p].programmed := s.request_programmed[p];
      else
        clear_answer(n.answer[p]);
      end;

      -- R1
      n.record_answer[p] := s.record_due[p];
      n.result_record[p] := s.record_answer[p];
      if s.record_answer[p].valid & s.answer[p].valid then
        n.result[p] := s.answer[p];
      else
        clear_answer(n.result[p]);
      end;
    end;

    -- FILL DECISION
    decided := false;
    for g : 0..WRITE_GAP-2 do
      if s.writes[g].kind != NoWrite then
        decided := true;
      end;
    end;
    for g : stage_t do
      if g > 0 then
        n.writes[g] := s.writes[g-1];
      end;
    end;
    clear_write(n.writes[0]);
    found := false;
    if !decided & s.reset_sweep = 0 & (s.sweep_left = 0 | !SWEEP_TAKES_EVERY_SLOT) then
      for d : partition_t do
        fill_partition := (s.fill_top + d) % NUM_PARTITIONS;
        if !found & s.contention[fill_partition] then
          found := true;
          n.writes[0].kind := Fill;
          n.writes[0].partition := fill_partition;
          n.writes[0].request := s.selector[s.grant[fill_partition].selector].issue;
          n.fill_top := (fill_partition + 1) % NUM_PARTITIONS;
        end;
      end;
    end;
    if !decided & !found & s.reset_sweep = 0 then
      if s.sweep_left > 0 then
        if SWEEP_SLOTS - s.sweep_left = OUR_SWEEP_SLOT then
          n.writes[0].kind := SweepOurs;
        else
          n.writes[0].kind := SweepOther;
        end;
        n.sweep_left := s.sweep_left - 1;
      end;
    end;

    -- F2 row assembly
    w := s.writes[ASSEMBLE_STAGE];
    if w.kind = Fill then
      answer := s.result[w.partition];
      row[w.request.victim].valid := answer.valid & w.request.epoch = s.epoch;
      if row[w.request.victim].valid then
        row[w.request.victim].epoch := w.request.epoch;
        row[w.request.victim].key := w.request.key;
        row[w.request.victim].result_key := answer.key;
        row[w.request.victim].result_table := answer.table;
        row[w.request.victim].result_programmed := answer.programmed;
      else
        clear_way(row[w.request.victim]);
      end;
      row[1 - w.request.victim] := kept_way(w.request);
      if !(w.request.kept_valid & w.request.kept_epoch = s.epoch) then
        clear_way(row[1 - w.request.victim]);
      end;
      n.writes[ASSEMBLE_STAGE+1].row := row;
      undefine n.writes[ASSEMBLE_STAGE+1].request;
      undefine n.writes[ASSEMBLE_STAGE+1].partition;
    end;

    -- F4 write edge
    w := s.writes[WRITE_STAGES-1];
    if w.kind = Fill then
      n.ram := w.row;
    elsif w.kind = SweepOurs then
      for v : way_index_t do
        clear_way(n.ram[v]);
      end;
    end;

    -- SELECTORS
    compare_epoch := n.epoch;
    for i : selector_t do
      alias current : s.selector[i]; next : n.selector[i] do
        -- queue pop, retry bound
        if granted[i] then
          for q : 0..QUEUE_DEPTH-2 do
            next.queue[q] := current.queue[q+1];
          end;
          undefine next.queue[QUEUE_DEPTH-1];
          next.queue_count := current.queue_count - 1;
          next.waited := 0;
        elsif current.queue_count > 0 then
          next.waited := current.waited + 1;
          assert next.waited <= NUM_SELECTORS - 1 "head request waited too long";
        end;

        -- issue register, kept undefined when no grant reads it
        if granted[i] then
          next.issue := current.queue[0];
        else
          undefine next.issue;
        end;

        -- E3 into queue or output queue
        if current.read_valid then
          if current.read_hit then
            assert next.output_count < OUTPUT_DEPTH "output queue overflow";
            next.output[next.output_count] := current.read.tag;
            next.output_count := next.output_count + 1;
          else
            assert next.queue_count < QUEUE_DEPTH "request queue overflow";
            next.queue[next.queue_count] := current.read;
            next.queue_count := next.queue_count + 1;
            next.alternate := 1 - current.alternate;
          end;
        end;

        -- E1 to E2, RAM read
        next.read_valid := false;
        undefine next.read_hit;
        undefine next.read;
        if current.skid_count > 0
           & !writing()
           & QUEUE_DEPTH - current.queue_count >= 1 + (current.read_valid ? 1 : 0)
           & current.output_count + (current.read_valid ? 1 : 0) + 1 <= OUTPUT_DEPTH then
          lookup := current.skid[0];
          lookup.partition := s.route[lookup.key];
          lookup.route_table := s.table;
          lookup.programmed := s.programmed;
          if EPOCH_WITH_BOUNDARIES then
            lookup.epoch := s.epoch;
          else
            lookup.epoch := compare_epoch;
          end;

          hit := false;
          undefine hit_way;
          for v : way_index_t do
            if !hit & s.ram[v].valid then
              if s.ram[v].epoch = compare_epoch & s.ram[v].key = lookup.key then
                hit := true;
                hit_way := v;
              end;
            end;
          end;

          next.read_valid := true;
          next.read_hit := hit;
          if hit then
            assert result_ok(s.ram[hit_way], n.table) "hit returns a value not of the current table";
            next.read := lookup;
          else
            if !s.ram[0].valid | s.ram[0].epoch != compare_epoch then
              victim := 0;
            elsif !s.ram[1].valid | s.ram[1].epoch != compare_epoch then
              victim := 1;
            else
              victim := current.alternate;
            end;
            next.read := lookup;
            next.read.victim := victim;
            keep_way(next.read, s.ram[1 - victim]);
          end;

          next.skid[0] := current.skid[1];
          undefine next.skid[1];
          next.skid_count := current.skid_count - 1;
        end;

        -- E1 ingress
        if offer[i] != 2 then
          lookup.key := offer[i];
          lookup.tag := current.offered;
          undefine lookup.partition;
          undefine lookup.epoch;
          undefine lookup.route_table;
          undefine lookup.programmed;
          undefine lookup.victim;
          keep_way(lookup, empty_way());
          assert !current.outstanding[lookup.tag] "tag reused";
          next.skid[next.skid_count] := lookup;
          next.skid_count := next.skid_count + 1;
          next.offered := current.offered + 1;
          next.outstanding[lookup.tag] := true;
        end;

        -- R2 steering
        clear_return(next.returned);
        for p : partition_t do
          if s.result[p].valid & s.result_record[p].valid then
            if s.result_record[p].selector = i then
              assert s.result[p].programmed "result from unprogrammed boundaries";
              next.returned := s.result_record[p];
            end;
          end;
        end;

        -- R3 result port
        if current.returned.valid then
          assert current.outstanding[current.returned.tag] "result for no accepted key";
          next.outstanding[current.returned.tag] := false;
        elsif current.output_count > 0 then
          assert current.outstanding[current.output[0]] "hit for no accepted key";
          next.outstanding[current.output[0]] := false;
          for q : 0..OUTPUT_DEPTH-2 do
            if q + 1 < next.output_count then
              next.output[q] := next.output[q+1];
            else
              undefine next.output[q];
            end;
          end;
          undefine next.output[OUTPUT_DEPTH-1];
          next.output_count := next.output_count - 1;
        end;
      end;
    end;

    -- drain bound
    if offer0 = 2 & offer1 = 2 & commit = 2
       & exists i : selector_t do exists g : tag_t do n.selector[i].outstanding[g] end end then
      assert s.quiet < DRAIN_BOUND "accepted key without a result";
      n.quiet := s.quiet + 1;
    else
      n.quiet := 0;
    end;

    now := n;
  end;
end;
end;

-- START

ruleset power_up : boolean do
startstate
begin
  for i : selector_t do
    clear_selector(now.selector[i]);
    now.selector[i].offered := 0;
  end;
  for p : partition_t do
    clear_answer(now.answer[p]);
  end;
  reset_clk(now);
  now.table := 0;
  now.quiet := 0;
  now.commits_left := COMMITS;

  if power_up then
    -- RAM holds stale entries, rst_n just released
    for v : way_index_t do
      now.ram[v].valid := true;
      now.ram[v].epoch := 0;
      now.ram[v].key := v;
      now.ram[v].result_key := v;
      now.ram[v].result_table := 0;
      now.ram[v].result_programmed := false;
    end;
    now.resets_left := RESETS;
  else
    -- running after a first commit, set empty
    now.reset_sweep := 0;
    now.epoch := 1;
    now.route[0] := 0;
    now.route[1] := 1;
    now.programmed := true;
    now.table_ready := true;
    for v : way_index_t do
      clear_way(now.ram[v]);
    end;
    now.resets_left := 0;
  end;
end;
end;

-- PROPERTIES

invariant "cached current entries hold current results"
  forall v : way_index_t do
    now.ram[v].valid & now.ram[v].epoch = now.epoch & now.reset_sweep = 0
    -> result_ok(now.ram[v], now.table)
  end;

