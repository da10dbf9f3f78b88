-- Halo update order

const
  PIXELS: 5;
  HALO: 1;
  RADIUS: 1;
  BANKS: 2;
  MESSAGES: 4;
  JOB_DEPTH: 1;
  UPDATE_DEPTH: 2;
  WRITE_DEPTH: 2;
  MERGE_DELAY: 4;
  WEST: 0;
  EAST: 1;

  -- Wrap the counts of jobs that reach a halo above the jobs that head and queue hold
  TOUCH_WRAP: JOB_DEPTH + 2;

type
  pixel_t: 0..PIXELS-1;
  bank_t: 0..BANKS-1;
  side_t: 0..1;
  sequence_t: 0..MESSAGES-1;
  touch_t: 0..TOUCH_WRAP-1;
  surface_t: array [pixel_t] of boolean;

  message_t: record
    job: boolean;
    sequence: sequence_t;
    clear_valid: boolean;
    clear_pixel: pixel_t;
    set_valid: boolean;
    set_pixel: pixel_t;
    jobs_before: touch_t;
    expected: surface_t;
  end;

  write_t: record
    pixel: pixel_t;
    value: boolean;
    sequence: sequence_t;
  end;

  fifo_t: record
    entry: array [0..WRITE_DEPTH-1] of write_t;
    count: 0..WRITE_DEPTH;
  end;

var
  -- reference surface in arrival order
  sent: 0..MESSAGES;
  reference: surface_t;

  -- strip_queue
  ready: boolean;
  head_valid: boolean;
  head: message_t;
  jobs: array [0..JOB_DEPTH-1] of message_t;
  job_count: 0..JOB_DEPTH;
  updates: array [side_t] of array [0..UPDATE_DEPTH-1] of message_t;
  update_count: array [side_t] of 0..UPDATE_DEPTH;
  jobs_arrived: array [side_t] of touch_t;
  jobs_read: array [side_t] of touch_t;

  -- surface_store
  write_fifo: array [bank_t] of fifo_t;
  bank: surface_t;

  -- patch_window, one job from the read to the merge
  flight_valid: boolean;
  flight_age: 0..MERGE_DELAY-1;
  flight_job: message_t;
  flight_read: surface_t;
  flight_frozen: array [bank_t] of fifo_t;
  snapshot_valid: boolean;

function bank_of(p: pixel_t): bank_t;
begin
  return p % BANKS;
end;

function in_window(centre: pixel_t; p: pixel_t): boolean;
begin
  return p + RADIUS >= centre & p <= centre + RADIUS;
end;

function in_halo(p: pixel_t; s: side_t): boolean;
begin
  if s = WEST then
    return p < HALO;
  end;
  return p >= PIXELS - HALO;
end;

-- Find whether a job's window or own clear reaches a halo
function reaches(m: message_t; s: side_t): boolean;
begin
  if s = WEST & m.set_pixel < HALO + RADIUS then
    return true;
  end;
  if s = EAST & m.set_pixel >= PIXELS - HALO - RADIUS then
    return true;
  end;
  if m.clear_valid then
    return in_halo(m.clear_pixel, s);
  end;
  return false;
end;

function writes_pixel(m: message_t; p: pixel_t): boolean;
begin
  if m.clear_valid then
    if m.clear_pixel = p then
      return true;
    end;
  end;
  if m.set_valid then
    if m.set_pixel = p then
      return true;
    end;
  end;
  return false;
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

-- Find an older write of a pixel still waiting
function older_write_waits(p: pixel_t; sequence: sequence_t): boolean;
begin
  if head_valid then
    if head.sequence < sequence & writes_pixel(head, p) then
      return true;
    end;
  end;
  for i := 0 to JOB_DEPTH - 1 do
    if i < job_count then
      if jobs[i].sequence < sequence & writes_pixel(jobs[i], p) then
        return true;
      end;
    end;
  end;
  for s: side_t do
    for i := 0 to UPDATE_DEPTH - 1 do
      if i < update_count[s] then
        if updates[s][i].sequence < sequence & writes_pixel(updates[s][i], p) then
          return true;
        end;
      end;
    end;
  end;
  for i := 1 to WRITE_DEPTH - 1 do
    if i < write_fifo[bank_of(p)].count then
      if write_fifo[bank_of(p)].entry[i].pixel = p
         & write_fifo[bank_of(p)].entry[i].sequence < sequence then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure push(var fifo: fifo_t; p: pixel_t; value: boolean; sequence: sequence_t);
begin
  if fifo.count = WRITE_DEPTH then
    error "write FIFO overflow";
  end;
  fifo.entry[fifo.count].pixel := p;
  fifo.entry[fifo.count].value := value;
  fifo.entry[fifo.count].sequence := sequence;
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

-- Allow jobs centred where a window fits, and updates of one halo
function offer_allowed(job: boolean; offered_clear: 0..PIXELS; offered_set: 0..PIXELS): boolean;
begin
  if job then
    return offered_set > RADIUS & offered_set <= PIXELS - RADIUS;
  end;
  if offered_clear = 0 & offered_set = 0 then
    return false;
  end;
  for s: side_t do
    if (offered_clear = 0 | in_halo(offered_clear - 1, s))
       & (offered_set = 0 | in_halo(offered_set - 1, s)) then
      return true;
    end;
  end;
  return false;
end;

function all_written(): boolean;
begin
  if head_valid | job_count > 0 then
    return false;
  end;
  for s: side_t do
    if update_count[s] > 0 then
      return false;
    end;
  end;
  for b: bank_t do
    if write_fifo[b].count > 0 then
      return false;
    end;
  end;
  return true;
end;

startstate "clear done"
begin
  sent := 0;
  for p: pixel_t do
    reference[p] := false;
    bank[p] := false;
  end;

  ready := true;
  head_valid := false;
  undefine head;
  undefine jobs;
  job_count := 0;
  undefine updates;
  for s: side_t do
    update_count[s] := 0;
    jobs_arrived[s] := 0;
    jobs_read[s] := 0;
  end;

  for b: bank_t do
    undefine write_fifo[b].entry;
    write_fifo[b].count := 0;
  end;

  flight_valid := false;
  undefine flight_age;
  undefine flight_job;
  undefine flight_read;
  undefine flight_frozen;
  snapshot_valid := false;
end;

-- Step one core cycle up to its closing edge
-- The clear and set choices use 0 for none and p + 1 for pixel p. Busy
-- means that the Sobel stage does not take the snapshot in this cycle.
ruleset offer: boolean; job: boolean; offered_clear: 0..PIXELS; offered_set: 0..PIXELS;
        busy: boolean do
  rule "cycle"
    (offer -> (ready & sent < MESSAGES & offer_allowed(job, offered_clear, offered_set)))
    & (!offer -> (!job & offered_clear = 0 & offered_set = 0))
  ==>
  var
    leave: boolean;
    window_free: boolean;
    update_ready: array [side_t] of boolean;
    head_touch: array [side_t] of boolean;
    head_waits: boolean;
    job_ready: boolean;
    take_east: boolean;
    offer_valid: boolean;
    offered: message_t;
    side: side_t;
    take: boolean;
    read: boolean;
    head_free: boolean;
    window: surface_t;
    m: message_t;
  begin

    -- Decide from the state before the edge
    leave := snapshot_valid & !busy;
    window_free := !flight_valid & (!snapshot_valid | leave);

    for s: side_t do
      update_ready[s] := false;
      if update_count[s] > 0 then
        update_ready[s] := updates[s][0].jobs_before = jobs_read[s];
      end;
    end;

    -- Let the head job go unless an update ahead of it in a halo it reaches waits
    head_waits := false;
    for s: side_t do
      head_touch[s] := false;
      if head_valid then
        head_touch[s] := reaches(head, s);
      end;
      if head_touch[s] & update_ready[s] then
        head_waits := true;
      end;
    end;
    job_ready := head_valid & window_free & !head_waits;
    take_east := update_ready[EAST] & (head_touch[EAST] | !update_ready[WEST]);

    -- Offer the head job, else an update, first from the halo the head job reaches
    offer_valid := true;
    if job_ready then
      offered := head;
    elsif take_east then
      side := EAST;
      offered := updates[EAST][0];
    elsif update_ready[WEST] then
      side := WEST;
      offered := updates[WEST][0];
    else
      offer_valid := false;
    end;

    -- Take it if every bank FIFO has room before this edge's bank writes
    take := offer_valid;
    if offer_valid then
      for b: bank_t do
        if write_fifo[b].count + writes_to(offered, b) > WRITE_DEPTH then
          take := false;
        end;
      end;
    end;
    read := take & job_ready;

    -- Hand the snapshot to the Sobel stage
    if leave then
      snapshot_valid := false;
    end;

    -- Merge the frozen writes, then the job's own clear and set
    if flight_valid & flight_age = MERGE_DELAY - 1 then
      if snapshot_valid then
        error "merge while the snapshot is held";
      end;
      window := flight_read;
      for b: bank_t do
        for i := 0 to WRITE_DEPTH - 1 do
          if i < flight_frozen[b].count then
            window[flight_frozen[b].entry[i].pixel] := flight_frozen[b].entry[i].value;
          end;
        end;
      end;
      apply_clear_set(window, flight_job);

      for p: pixel_t do
        if in_window(flight_job.set_pixel, p) then
          if window[p] != flight_job.expected[p] then
            error "window differs from the surface in arrival order";
          end;
        end;
      end;

      snapshot_valid := true;
      flight_valid := false;
      undefine flight_age;
      undefine flight_job;
      undefine flight_read;
      undefine flight_frozen;
    elsif flight_valid then
      flight_age := flight_age + 1;
    end;

    -- Write one entry a bank unless the window read takes the banks
    if !read then
      for b: bank_t do
        if write_fifo[b].count > 0 then
          if older_write_waits(write_fifo[b].entry[0].pixel, write_fifo[b].entry[0].sequence) then
            error "pixel written ahead of an older message";
          end;
          pop(write_fifo[b], bank);
        end;
      end;
    end;

    -- Sample the window's pixels and freeze the pending writes inside it
    if read then
      if flight_valid then
        error "window read while a job is in flight";
      end;
      flight_valid := true;
      flight_age := 0;
      flight_job := head;
      for p: pixel_t do
        if in_window(head.set_pixel, p) then
          flight_read[p] := bank[p];
        end;
      end;
      for b: bank_t do
        flight_frozen[b].count := 0;
        for i := 0 to WRITE_DEPTH - 1 do
          if i < write_fifo[b].count then
            if in_window(head.set_pixel, write_fifo[b].entry[i].pixel) then
              alias f: flight_frozen[b] do
                f.entry[f.count].pixel := write_fifo[b].entry[i].pixel;
                f.entry[f.count].value := write_fifo[b].entry[i].value;
                f.count := f.count + 1;
              end;
            end;
          end;
        end;
      end;
    end;

    -- Queue the taken message's clear, then its set
    if take then
      if offered.clear_valid then
        push(write_fifo[bank_of(offered.clear_pixel)], offered.clear_pixel, false, offered.sequence);
      end;
      if offered.set_valid then
        push(write_fifo[bank_of(offered.set_pixel)], offered.set_pixel, true, offered.sequence);
      end;
    end;

    -- Count the jobs read, and retire the written update
    if read then
      for s: side_t do
        if head_touch[s] then
          jobs_read[s] := (jobs_read[s] + 1) % TOUCH_WRAP;
        end;
      end;
    elsif take then
      for i := 0 to UPDATE_DEPTH - 1 do
        if i + 1 < update_count[side] then
          updates[side][i] := updates[side][i + 1];
        end;
      end;
      update_count[side] := update_count[side] - 1;
      undefine updates[side][update_count[side]];
    end;

    -- Load the head from the job queue
    head_free := !head_valid | read;
    if head_free & job_count > 0 then
      head := jobs[0];
      head_valid := true;
      for i := 0 to JOB_DEPTH - 1 do
        if i + 1 < job_count then
          jobs[i] := jobs[i + 1];
        end;
      end;
      job_count := job_count - 1;
      undefine jobs[job_count];
      head_free := false;
    elsif read then
      head_valid := false;
      undefine head;
    end;

    -- Take the offered message
    if offer then
      m.job := job;
      m.sequence := sent;
      m.clear_valid := offered_clear > 0;
      if m.clear_valid then
        m.clear_pixel := offered_clear - 1;
      end;
      m.set_valid := offered_set > 0;
      if m.set_valid then
        m.set_pixel := offered_set - 1;
      end;
      apply_clear_set(reference, m);
      sent := sent + 1;

      if job then
        for p: pixel_t do
          if in_window(m.set_pixel, p) then
            m.expected[p] := reference[p];
          end;
        end;
        for s: side_t do
          if reaches(m, s) then
            jobs_arrived[s] := (jobs_arrived[s] + 1) % TOUCH_WRAP;
          end;
        end;
        if head_free then
          head := m;
          head_valid := true;
        elsif job_count < JOB_DEPTH then
          jobs[job_count] := m;
          job_count := job_count + 1;
        else
          error "job taken into a full job queue";
        end;
      else
        if m.set_valid then
          side := in_halo(m.set_pixel, WEST) ? WEST : EAST;
        else
          side := in_halo(m.clear_pixel, WEST) ? WEST : EAST;
        end;
        if update_count[side] = UPDATE_DEPTH then
          error "update taken into a full update queue";
        end;
        m.jobs_before := jobs_arrived[side];
        updates[side][update_count[side]] := m;
        update_count[side] := update_count[side] + 1;
      end;
    end;

    -- Register msg_ready for the next edge
    -- It needs a place in every queue, since it cannot tell the next message's kind.
    ready := job_count < JOB_DEPTH & update_count[WEST] < UPDATE_DEPTH & update_count[EAST] < UPDATE_DEPTH;
  end;
end;

invariant "surface in arrival order once every write is done"
  all_written() -> bank = reference;

liveness "every message written and every window taken"
  sent = MESSAGES & all_written() & !flight_valid & !snapshot_valid;

cover "update written ahead of an older job that does not reach its halo"
  head_valid
  & exists s: side_t do exists b: bank_t do exists i: 0..WRITE_DEPTH-1 do
      i < write_fifo[b].count & in_halo(write_fifo[b].entry[i].pixel, s)
      & write_fifo[b].entry[i].sequence > head.sequence & !reaches(head, s)
    endexists endexists endexists;

cover "job held by an older update of its halo"
  head_valid & !flight_valid & !snapshot_valid
  & exists s: side_t do
      reaches(head, s) & update_count[s] > 0 & updates[s][0].sequence < head.sequence
      & updates[s][0].jobs_before = jobs_read[s]
    endexists;

cover "update held by an older job that reaches its halo"
  exists s: side_t do
    update_count[s] > 0 & updates[s][0].jobs_before != jobs_read[s]
  endexists;

cover "both update queues hold updates"
  update_count[WEST] > 0 & update_count[EAST] > 0;

cover "count of jobs that reach a halo wraps with jobs outstanding"
  exists s: side_t do jobs_arrived[s] < jobs_read[s] endexists;

cover "message waits for room in a write FIFO"
  write_fifo[0].count = WRITE_DEPTH & (head_valid | update_count[WEST] > 0 | update_count[EAST] > 0);
