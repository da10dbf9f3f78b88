-- Window read, merge and write order

const
  PIXELS: 3;
  BANKS: 2;
  MESSAGES: 4;
  QUEUE_DEPTH: 2;
  WRITE_DEPTH: 2;
  MERGE_DELAY: 4;

  -- Set to false for a design that merges only the writes still pending at the merge
  FROZEN_LIST: true;

type
  pixel_t: 0..PIXELS-1;
  bank_t: 0..BANKS-1;
  stage_t: 0..MERGE_DELAY-1;
  surface_t: array [pixel_t] of boolean;

  message_t: record
    job: boolean;
    clear_valid: boolean;
    clear_pixel: pixel_t;
    set_valid: boolean;
    set_pixel: pixel_t;
    expected: surface_t;
  end;

  write_t: record
    pixel: pixel_t;
    value: boolean;
  end;

  fifo_t: record
    entry: array [0..WRITE_DEPTH-1] of write_t;
    count: 0..WRITE_DEPTH;
  end;

  window_t: record
    valid: boolean;
    job: message_t;
    read: surface_t;
    frozen: array [bank_t] of fifo_t;
    older: array [bank_t] of 0..WRITE_DEPTH;
  end;

var
  -- reference surface in arrival order
  sent: 0..MESSAGES;
  reference: surface_t;

  -- input register and strip_queue
  ready: boolean;
  input_valid: boolean;
  input: message_t;
  queue: array [0..QUEUE_DEPTH-1] of message_t;
  queue_count: 0..QUEUE_DEPTH;

  -- surface_store
  write_fifo: array [bank_t] of fifo_t;
  bank: surface_t;

  -- patch_window stages from the read to the merge
  stage: array [stage_t] of window_t;

  -- window snapshot
  snapshot_valid: boolean;
  snapshot: surface_t;
  snapshot_expected: surface_t;

function bank_of(p: pixel_t): bank_t;
begin
  return p % BANKS;
end;

function writes_to(m: message_t; b: bank_t): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if m.clear_valid then
    if bank_of(m.clear_pixel) = b then
      n := n + 1;
    end;
  end;
  if m.set_valid then
    if bank_of(m.set_pixel) = b then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure push(var fifo: fifo_t; p: pixel_t; value: boolean);
begin
  if fifo.count = WRITE_DEPTH then
    error "write FIFO overflow";
  end;
  fifo.entry[fifo.count].pixel := p;
  fifo.entry[fifo.count].value := value;
  fifo.count := fifo.count + 1;
end;

procedure pop(var fifo: fifo_t; var surface: surface_t);
begin
  surface[fifo.entry[0].pixel] := fifo.entry[0].value;
  for i := 0 to WRITE_DEPTH - 1 do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entry[fifo.count];
end;

procedure apply_clear_set(var surface: surface_t; m: message_t);
begin
  if m.clear_valid then
    surface[m.clear_pixel] := false;
  end;
  if m.set_valid then
    surface[m.set_pixel] := true;
  end;
end;

procedure empty(var w: window_t);
begin
  undefine w;
  w.valid := false;
end;

startstate "clear done"
begin
  sent := 0;
  for p: pixel_t do
    reference[p] := false;
    bank[p] := false;
  end;

  ready := true;
  input_valid := false;
  undefine input;
  undefine queue;
  queue_count := 0;

  for b: bank_t do
    undefine write_fifo[b].entry;
    write_fifo[b].count := 0;
  end;

  for s: stage_t do
    empty(stage[s]);
  end;

  snapshot_valid := false;
  undefine snapshot;
  undefine snapshot_expected;
end;

-- Step one core cycle up to its closing edge
-- The clear and set choices use 0 for none and p + 1 for pixel p. Busy
-- means that the Sobel stage cannot take a window in this cycle, and hold
-- that the job at the queue head does not read in this cycle.
ruleset offer: boolean; job: boolean; offered_clear: 0..PIXELS; offered_set: 0..PIXELS;
        busy: boolean; hold: boolean do
  rule "cycle"
    (offer -> (ready & sent < MESSAGES & (job -> offered_set > 0)
               & (offered_clear > 0 | offered_set > 0)))
    & (!offer -> (!job & offered_clear = 0 & offered_set = 0))
  ==>
  var
    head: message_t;
    head_valid: boolean;
    from_queue: boolean;
    fits: boolean;
    leave: boolean;
    stall: boolean;
    issue: boolean;
    read: boolean;
    window: surface_t;
    m: message_t;
  begin

    -- Decide from the state before the edge
    -- A merge waits while the snapshot is held, and every window stage waits with it.
    leave := snapshot_valid & !busy;
    stall := stage[MERGE_DELAY - 1].valid & snapshot_valid & !leave;

    head_valid := queue_count > 0 | input_valid;
    from_queue := queue_count > 0;
    if from_queue then
      head := queue[0];
    elsif input_valid then
      head := input;
    end;

    -- Count room before this edge's bank writes, so that the check does not
    -- depend on whether a read takes the banks.
    issue := false;
    read := false;
    if head_valid then
      fits := true;
      for b: bank_t do
        if write_fifo[b].count + writes_to(head, b) > WRITE_DEPTH then
          fits := false;
        end;
      end;
      if head.job then
        read := fits & !hold & (!stall | !stage[0].valid);
        issue := read;
      else
        issue := fits;
      end;
    end;

    -- Hand the snapshot to the Sobel stage
    if leave then
      for p: pixel_t do
        if snapshot[p] != snapshot_expected[p] then
          error "snapshot changed after the merge";
        end;
      end;
      snapshot_valid := false;
      undefine snapshot;
      undefine snapshot_expected;
    end;

    -- Merge pending writes, then the job's own clear and set
    -- The list is applied bank by bank. That keeps arrival order for every
    -- pixel, since a pixel always maps to one bank.
    if stage[MERGE_DELAY - 1].valid & !stall then
      alias w: stage[MERGE_DELAY - 1] do
        window := w.read;
        for b: bank_t do
          if FROZEN_LIST then
            for i := 0 to WRITE_DEPTH - 1 do
              if i < w.frozen[b].count then
                window[w.frozen[b].entry[i].pixel] := w.frozen[b].entry[i].value;
              end;
            end;
          else
            for i := 0 to WRITE_DEPTH - 1 do
              if i < w.older[b] then
                window[write_fifo[b].entry[i].pixel] := write_fifo[b].entry[i].value;
              end;
            end;
          end;
        end;
        apply_clear_set(window, w.job);

        for p: pixel_t do
          if window[p] != w.job.expected[p] then
            error "window differs from the surface in arrival order";
          end;
        end;

        snapshot_valid := true;
        snapshot := window;
        snapshot_expected := w.job.expected;
        empty(w);
      end;
    end;

    -- Move the window stages on
    if !stall then
      for s := MERGE_DELAY - 1 to 1 by -1 do
        stage[s] := stage[s - 1];
      end;
      empty(stage[0]);
    end;

    -- Write one entry a bank unless the window read takes the banks
    if !read then
      for b: bank_t do
        if write_fifo[b].count > 0 then
          pop(write_fifo[b], bank);

          -- Count the older writes still pending, for the design without the frozen list
          for s: stage_t do
            if stage[s].valid then
              if stage[s].older[b] > 0 then
                stage[s].older[b] := stage[s].older[b] - 1;
              end;
            end;
          end;
        end;
      end;
    end;

    -- Sample the banks and freeze the pending list
    if read then
      if stage[0].valid then
        error "window read into a full first stage";
      end;
      stage[0].valid := true;
      stage[0].job := head;
      stage[0].read := bank;
      stage[0].frozen := write_fifo;
      for b: bank_t do
        stage[0].older[b] := write_fifo[b].count;
      end;
    end;

    -- Queue the issued message's clear and set
    if issue then
      if head.clear_valid then
        push(write_fifo[bank_of(head.clear_pixel)], head.clear_pixel, false);
      end;
      if head.set_valid then
        push(write_fifo[bank_of(head.set_pixel)], head.set_pixel, true);
      end;
    end;

    -- Advance the queue and the input register
    if issue & from_queue then
      for i := 0 to QUEUE_DEPTH - 1 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;
    if input_valid then
      if issue & !from_queue then
        input_valid := false;
        undefine input;
      elsif queue_count < QUEUE_DEPTH then
        queue[queue_count] := input;
        queue_count := queue_count + 1;
        input_valid := false;
        undefine input;
      end;
    end;

    -- Take the offered message
    if offer then
      if input_valid then
        error "message taken while the input register is full";
      end;
      m.job := job;
      m.clear_valid := offered_clear > 0;
      if m.clear_valid then
        m.clear_pixel := offered_clear - 1;
      end;
      m.set_valid := offered_set > 0;
      if m.set_valid then
        m.set_pixel := offered_set - 1;
      end;
      apply_clear_set(reference, m);
      if job then
        m.expected := reference;
      end;
      input := m;
      input_valid := true;
      sent := sent + 1;
    end;

    -- Register msg_ready for the next edge
    -- The input register counts as a queue entry, so that a message taken at
    -- the next edge always finds room.
    ready := queue_count + (input_valid ? 1 : 0) <= QUEUE_DEPTH;
  end;
end;

cover "pending write leaves its FIFO between the read and the merge"
  stage[MERGE_DELAY - 1].valid
  & stage[MERGE_DELAY - 1].older[0] < stage[MERGE_DELAY - 1].frozen[0].count;

cover "two jobs between the read and the merge"
  stage[0].valid & stage[1].valid;

cover "merge waits for the snapshot"
  stage[MERGE_DELAY - 1].valid & snapshot_valid;

cover "clear and set of one pixel pending in one FIFO"
  write_fifo[0].count >= 2
  & write_fifo[0].entry[0].pixel = write_fifo[0].entry[1].pixel
  & !write_fifo[0].entry[0].value & write_fifo[0].entry[1].value;

cover "message waits for room in a write FIFO"
  write_fifo[0].count = WRITE_DEPTH & queue_count > 0;
