const
  SLOTS: 5;
  QUEUE: 2;
  RESULTS: 4;
  TAGS: 3;

  -- rules under test, both true in the design
  REPLAY_HOLD: true;
  X_HOLD: true;

  -- the ECO release: a row that fails twice is sent and not replayed again
  UNCORRECTABLE_ROWS: false;

  -- rule under test with the ECO, true in the design
  FAILED_CLEAR: true;

type
  slot_t: 0..SLOTS-1;
  pointer_t: 0..2*SLOTS-1;
  index_t: 0..SLOTS-1;
  tag_t: 0..TAGS-1;
  parity_t: 0..1;
  kind_t: enum { MATRIX_GROUP, X_LOAD };
  stage_name_t: enum { A, R, M1, M2, S, C, K };

  group_t: record
    tag: tag_t;
    index: index_t;
    row_end: boolean;
    block: parity_t;
  end;

  item_t: record
    kind: kind_t;
    group: group_t;
    block: parity_t;
  end;

  stage_t: record
    kind: kind_t;
    group: group_t;
    pointer: pointer_t;
    block: parity_t;
  end;

  sum_t: record
    tag: tag_t;
    next: index_t;
  end;

var
  -- top
  credits: 0..QUEUE;
  returning: 0..RESULTS;
  next_tag: tag_t;
  next_index: index_t;
  in_row: boolean;
  next_block: parity_t;

  -- partition
  input: item_t;
  queue_count: 0..QUEUE;
  queue: array [0..QUEUE-1] of item_t;
  credit_pulse: boolean;
  result_credits: 0..RESULTS;
  row_open: boolean;
  ring: array [slot_t] of group_t;
  write_pointer: pointer_t;
  first_pointer: pointer_t;
  replay_pointer: pointer_t;
  replaying: boolean;
  squash: boolean;
  row_failed: boolean;
  stage: array [stage_name_t] of stage_t;
  sum: sum_t;
  bank: parity_t;

  -- reference
  live: array [slot_t] of boolean;
  expected_tag: tag_t;
  expected_checks: 0..2;

function occupancy(): 0..2*SLOTS;
begin
  return (write_pointer + 2*SLOTS - first_pointer) % (2*SLOTS);
end;

function has_group(n: stage_name_t): boolean;
begin
  return !isundefined(stage[n].kind) & stage[n].kind = MATRIX_GROUP;
end;

function rows_reserved(): 0..SLOTS+1;
var
  n: 0..SLOTS+1;
begin
  n := row_open ? 1 : 0;
  for s: slot_t do
    if live[s] then
      if ring[s].row_end then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function checking(): boolean;
begin
  return !squash & has_group(K) & stage[K].group.row_end;
end;

ruleset send: boolean; row_end: boolean; x_load: boolean; conflict: boolean; mismatch: boolean; credit_back: boolean do
  rule "cycle"
    (!credit_back | returning > 0) &
    (send | !row_end & !x_load) &
    (!send | credits > 0) &
    (!x_load | !in_row & !row_end) &
    (x_load | !send | next_index < SLOTS-1 | row_end) &
    (!conflict | has_group(A) & !squash) &
    (!mismatch | checking())
  ==>
  var
    occupied: 0..2*SLOTS;
    was_live: array [slot_t] of boolean;
    was_replaying: boolean;
    was_failed: boolean;
    issue: boolean;
    pop: boolean;
    passed: boolean;
    done: pointer_t;
    p: pointer_t;
    next_stage: array [stage_name_t] of stage_t;
  begin
    occupied := occupancy();
    was_live := live;
    was_failed := false;
    if UNCORRECTABLE_ROWS then
      was_failed := row_failed;
    end;
    was_replaying := replaying;
    pop := false;

    -- check at K
    if checking() then
      if stage[K].group.tag != expected_tag then
        error "rows checked out of stream order";
      end;
      passed := !mismatch;

      -- the second failure sends the row as uncorrectable, which frees it as a pass does
      if UNCORRECTABLE_ROWS then
        if expected_checks = 2 then
          error "row checked after its second check";
        end;
        expected_checks := expected_checks + 1;
        if mismatch & row_failed then
          if expected_checks != 2 then
            error "row sent as uncorrectable before its second check";
          end;
          passed := true;
        end;
        if passed then
          if FAILED_CLEAR then
            row_failed := false;
          end;
          expected_checks := 0;
        else
          row_failed := true;
        end;
      end;

      if passed then
        done := (stage[K].pointer + 1) % (2*SLOTS);
        p := first_pointer;
        while p != done do
          live[p % SLOTS] := false;
          undefine ring[p % SLOTS];
          p := (p + 1) % (2*SLOTS);
        end;
        first_pointer := done;
        expected_tag := (expected_tag + 1) % TAGS;
        returning := returning + 1;
      end;
    end;

    -- accumulate at C
    if has_group(C) & !squash then
      alias g: stage[C].group do
        if g.index = 0 then
          if !isundefined(sum.tag) then
            error "row sum mixes two rows";
          end;
          sum.tag := g.tag;
        elsif isundefined(sum.tag) then
          error "row sum misses the first group of its row";
        elsif sum.tag != g.tag | sum.next != g.index then
          error "row sum takes a group out of stream order";
        end;
        if g.row_end then
          undefine sum;
        else
          sum.next := g.index + 1;
        end;
      end;
    end;

    -- gather at R
    if has_group(R) & !squash then
      if stage[R].group.block != bank then
        error "gather read x entries of another block";
      end;
    end;

    -- x load writes its four banks at A
    if !isundefined(stage[A].kind) then
      if stage[A].kind = X_LOAD then
        if squash then
          error "x load squashed";
        end;
        bank := stage[A].block;
      end;
    end;

    -- stages after A never stall
    undefine next_stage;
    next_stage[K] := stage[C];
    next_stage[C] := stage[S];
    next_stage[S] := stage[M2];
    next_stage[M2] := stage[M1];
    next_stage[M1] := stage[R];
    if conflict then
      next_stage[A] := stage[A];
    elsif has_group(A) then
      next_stage[R] := stage[A];
    end;
    issue := !conflict;

    -- the compare is registered, so the squash clears A to K one cycle after the mismatch
    if squash then
      undefine next_stage;
      undefine sum;
      replaying := true;
      replay_pointer := first_pointer;
      issue := false;
    end;
    squash := mismatch;
    if UNCORRECTABLE_ROWS then
      if was_failed then
        squash := false;
      end;
    end;

    -- reissue from the ring up to the write pointer, else issue from the queue head
    if issue & was_replaying then
      if !live[replay_pointer % SLOTS] then
        error "replay read a ring slot that holds no unchecked group";
      end;
      next_stage[A].kind := MATRIX_GROUP;
      next_stage[A].group := ring[replay_pointer % SLOTS];
      next_stage[A].pointer := replay_pointer;
      replay_pointer := (replay_pointer + 1) % (2*SLOTS);
      if replay_pointer = write_pointer then
        replaying := false;
        undefine replay_pointer;
      end;
    elsif issue & queue_count > 0 then
      alias head: queue[0] do
        -- a row reserves its result credit when its first group leaves the queue
        if head.kind = MATRIX_GROUP then
          if (!REPLAY_HOLD | occupied < SLOTS) & (row_open | result_credits > 0) then
            if (head.group.index = 0) = row_open then
              error "row start not tracked";
            end;
            if !row_open then
              result_credits := result_credits - 1;
            end;
            row_open := !head.group.row_end;
            if was_live[write_pointer % SLOTS] then
              error "ring slot of an unchecked row overwritten";
            end;
            ring[write_pointer % SLOTS] := head.group;
            live[write_pointer % SLOTS] := true;
            next_stage[A].kind := MATRIX_GROUP;
            next_stage[A].group := head.group;
            next_stage[A].pointer := write_pointer;
            write_pointer := (write_pointer + 1) % (2*SLOTS);
            pop := true;
          end;
        elsif !X_HOLD | occupied = 0 then
          next_stage[A].kind := X_LOAD;
          next_stage[A].block := head.block;
          pop := true;
        end;
      end;
    end;
    stage := next_stage;

    -- lane queue
    if pop then
      for i: 0..QUEUE-1 do
        if i < QUEUE-1 then
          queue[i] := queue[i+1];
        else
          undefine queue[i];
        end;
      end;
      queue_count := queue_count - 1;
    end;
    if !isundefined(input.kind) then
      if queue_count = QUEUE then
        error "lane queue written without a credit";
      end;
      queue[queue_count] := input;
      queue_count := queue_count + 1;
    end;

    -- top
    if credit_back then
      returning := returning - 1;
      result_credits := result_credits + 1;
    end;
    if credit_pulse then
      credits := credits + 1;
    end;
    credit_pulse := pop;
    undefine input;
    if send then
      credits := credits - 1;
      if x_load then
        next_block := 1 - next_block;
        input.kind := X_LOAD;
        input.block := next_block;
      else
        input.kind := MATRIX_GROUP;
        input.group.tag := next_tag;
        input.group.index := next_index;
        input.group.row_end := row_end;
        input.group.block := next_block;
        if row_end then
          next_tag := (next_tag + 1) % TAGS;
          next_index := 0;
          in_row := false;
        else
          next_index := next_index + 1;
          in_row := true;
        end;
      end;
    end;
  end;
end;

startstate
begin
  credits := QUEUE;
  next_tag := 0;
  next_index := 0;
  in_row := false;
  next_block := 0;
  undefine input;
  queue_count := 0;
  undefine queue;
  credit_pulse := false;
  result_credits := RESULTS;
  returning := 0;
  row_open := false;
  undefine ring;
  write_pointer := 0;
  first_pointer := 0;
  undefine replay_pointer;
  replaying := false;
  squash := false;
  if UNCORRECTABLE_ROWS then
    row_failed := false;
    expected_checks := 0;
  else
    undefine row_failed;
    undefine expected_checks;
  end;
  undefine stage;
  undefine sum;
  bank := 0;
  for s: slot_t do
    live[s] := false;
  end;
  expected_tag := 0;
end;

invariant "group credits conserved"
  credits + queue_count + (isundefined(input.kind) ? 0 : 1) + (credit_pulse ? 1 : 0) = QUEUE;

invariant "result credits conserved"
  result_credits + returning + rows_reserved() = RESULTS;

invariant "ring holds at most its slots of unchecked groups"
  occupancy() <= SLOTS;

invariant "live ring slots are exactly those from the first pointer to the write pointer"
  forall s: slot_t do
    live[s] = ((s + SLOTS - first_pointer % SLOTS) % SLOTS < occupancy() | occupancy() = SLOTS)
  endforall;
