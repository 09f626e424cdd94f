-- Link unit pipeline

const
  CELLS: 4;
  QUEUES: 2;
  MAX_PACKET: 2;
  MAX_GRANTS: 2;
  TAGS: 2;
  RECYCLE_SLOTS: 1;

  -- Set by make model-fault: no merge of a same-cycle write into read data.
  FORWARD: true;

  -- Set by make model-fault: a report and a grant of one cycle both act on
  -- the state at the start of the cycle, and the report's head wins.
  REPORT_FIRST: true;

type
  Cell: 0..CELLS-1;
  Queue: 0..QUEUES-1;
  Tag: 0..TAGS-1;
  Count: 0..CELLS;
  Depth: 0..3*CELLS;
  Length: 0..MAX_PACKET;
  Choice: 0..2*QUEUES;
  Event: 0..2;

  Owner: enum { NOBODY, ENGINE, WALKER, POP };
  Phase: enum { IDLE, READY, WAITING };
  Operation: enum { LINK, GRANT, SEGMENT };

  Entry: record
    next: Cell;
    eop: boolean;
  end;

  Notice: record
    valid: boolean;
    marker: boolean;
    queue: Queue;
    cell: Cell;
    eop: boolean;
  end;

  Command: record
    valid: boolean;
    op: Operation;
    queue: Queue;
    tag: Tag;
    head: boolean;
    cell: Cell;
    eop: boolean;
    next: Cell;
    length: Length;
  end;

  Report: record
    valid: boolean;
    queue: Queue;
    tag: Tag;
    next: Cell;
    next_eop: boolean;
    cells: Count;
  end;

  Done: record
    valid: boolean;
    queue: Queue;
    cells: Count;
  end;

  QueueState: record
    cells: Depth;
    packets: Count;
    linkable: boolean;
    tail: Cell;
    tail_eop: boolean;
    head_valid: boolean;
    head: Cell;
    head_eop: boolean;
    newest_valid: boolean;
    newest_tag: Tag;
    newest_tail: boolean;
    draining: boolean;
    handed: boolean;
  end;

  Ingress: record
    active: boolean;
    queue: Queue;
    taken: Length;
    discard: boolean;
    rest: boolean;
  end;

  Engine: record
    phase: Phase;
    queue: Queue;
    tag: Tag;
    cell: Cell;
    eop: boolean;
    sent: Count;
    length: Length;
    freed: Cell;
  end;

  Walker: record
    phase: Phase;
    queue: Queue;
    cell: Cell;
    eop: boolean;
    last: Cell;
    cells: Count;
    rest: boolean;
    freed: Cell;
  end;

  CellList: record
    length: Count;
    granted: Count;
    cell: array [0..CELLS-1] of Cell;
    eop: array [0..CELLS-1] of boolean;
  end;

var
  -- inputs
  settling: boolean;
  idle_toggle: boolean;
  paused: array [Queue] of boolean;

  -- ingress and its notice register
  ingress: Ingress;
  ingress_drain: array [Queue] of boolean;
  notice: Notice;

  -- partition queue state and its command register
  qs: array [Queue] of QueueState;
  chain_valid: boolean;
  chain_queue: Queue;
  outstanding: 0..MAX_GRANTS;
  next_tag: Tag;
  command: Command;

  -- link bank and read port
  link: array [Cell] of Entry;
  read_owner: Owner;
  read_cell: Cell;
  read_data: Entry;

  -- free stores
  recycle: array [0..RECYCLE_SLOTS-1] of Cell;
  recycle_count: 0..RECYCLE_SLOTS;
  fill: Count;
  chain_head: Cell;
  chain_head_read: boolean;
  chain_tail: Cell;
  chain_count: Count;
  push: Cell;

  -- engine, walker and their registers to the partition
  grants: array [0..MAX_GRANTS-1] of Command;
  grant_count: 0..MAX_GRANTS;
  engine: Engine;
  pointer: Entry;
  report: Report;
  walker: Walker;
  done: Done;

  -- reclaim controller
  controller_busy: boolean;
  mask: array [Queue] of boolean;

  -- ghost order of every queue, the reclaim segment and the free chain
  order: array [Queue] of CellList;
  segment: CellList;
  chain: CellList;

-- List helpers

procedure list_clear(var l: CellList);
begin
  l.length := 0;
  l.granted := 0;
  undefine l.cell;
  undefine l.eop;
end;

procedure list_append(var l: CellList; c: Cell; eop: boolean);
begin
  assert l.length < CELLS "ghost list overflow";
  l.cell[l.length] := c;
  l.eop[l.length] := eop;
  l.length := l.length + 1;
end;

procedure list_pop(var l: CellList);
begin
  for i: 0..CELLS-2 do
    if i + 1 < l.length then
      l.cell[i] := l.cell[i + 1];
      l.eop[i] := l.eop[i + 1];
    end;
  end;
  l.length := l.length - 1;
  undefine l.cell[l.length];
  undefine l.eop[l.length];
end;

function list_holds(l: CellList; c: Cell): boolean;
begin
  for i: 0..CELLS-1 do
    if i < l.length then
      if l.cell[i] = c then
        return true;
      end;
    end;
  end;
  return false;
end;

function follows(l: CellList; c: Cell; next: Cell): boolean;
begin
  for i: 0..CELLS-2 do
    if i + 1 < l.length then
      if l.cell[i] = c & l.cell[i + 1] = next then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Cell places

function same(a: Cell; b: Cell): boolean;
begin
  if isundefined(a) then
    return false;
  end;
  return a = b;
end;

function places(c: Cell): 0..12;
var n: 0..12;
begin
  n := 0;
  for i: 0..RECYCLE_SLOTS-1 do
    if i < recycle_count then
      if recycle[i] = c then
        n := n + 1;
      end;
    end;
  end;
  if c >= fill then
    n := n + 1;
  end;
  if list_holds(chain, c) then
    n := n + 1;
  end;
  if same(push, c) then
    n := n + 1;
  end;
  if same(engine.freed, c) then
    n := n + 1;
  end;
  if same(walker.freed, c) then
    n := n + 1;
  end;
  for q: Queue do
    if list_holds(order[q], c) then
      n := n + 1;
    end;
  end;
  if list_holds(segment, c) then
    n := n + 1;
  end;
  return n;
end;

-- Take the next cell named by a report as the queue's head
procedure supply_head(q: Queue);
begin
  assert !isundefined(report.next) "report supplies a head that was never linked";
  qs[q].head_valid := true;
  qs[q].head := report.next;
  qs[q].head_eop := report.next_eop;
end;

-- Grant eligibility
function eligible(q: Queue): boolean;
begin
  if qs[q].packets = 0 | paused[q] | qs[q].draining | outstanding = MAX_GRANTS then
    return false;
  end;
  if qs[q].head_valid then
    return true;
  end;
  return chain_valid & chain_queue = q;
end;

-- Whether a host beat on q would take a cell
function beat_takes_cell(q: Queue): boolean;
begin
  if ingress.active then
    return !ingress.discard;
  end;
  return !ingress_drain[q];
end;

-- Whether the host may offer this beat now
function beat_legal(choice: Choice): boolean;
var q: Queue;
var last: boolean;
begin
  if choice = 0 then
    return true;
  end;
  if settling & !ingress.active then
    return false;
  end;
  q := (choice - 1) / 2;
  last := (choice - 1) % 2 = 1;
  if ingress.rest then
    return false;
  end;
  if ingress.active then
    if ingress.queue != q then
      return false;
    end;
  end;
  if ingress.taken = MAX_PACKET - 1 & !last then
    return false;
  end;
  return true;
end;

-- Whether the controller may drain queue 0 now
function drain_legal(event: Event; beat: Choice): boolean;
begin
  if event != 2 then
    return true;
  end;
  return beat = 0 & !controller_busy & paused[0] & !mask[0];
end;

startstate
begin
  settling := false;
  idle_toggle := false;
  for q: Queue do
    paused[q] := false;
    ingress_drain[q] := false;
    qs[q].cells := 0;
    qs[q].packets := 0;
    qs[q].linkable := false;
    undefine qs[q].tail;
    undefine qs[q].tail_eop;
    qs[q].head_valid := false;
    undefine qs[q].head;
    undefine qs[q].head_eop;
    qs[q].newest_valid := false;
    undefine qs[q].newest_tag;
    undefine qs[q].newest_tail;
    qs[q].draining := false;
    qs[q].handed := false;
    mask[q] := false;
    list_clear(order[q]);
  end;
  undefine ingress;
  ingress.active := false;
  ingress.taken := 0;
  ingress.discard := false;
  ingress.rest := false;
  undefine notice;
  notice.valid := false;
  chain_valid := false;
  undefine chain_queue;
  outstanding := 0;
  next_tag := 0;
  undefine command;
  command.valid := false;
  undefine link;
  read_owner := NOBODY;
  undefine read_cell;
  undefine read_data;
  undefine recycle;
  recycle_count := 0;
  fill := 0;
  undefine chain_head;
  chain_head_read := false;
  undefine chain_tail;
  chain_count := 0;
  undefine push;
  undefine grants;
  grant_count := 0;
  undefine engine;
  engine.phase := IDLE;
  undefine pointer;
  undefine report;
  report.valid := false;
  undefine walker;
  walker.phase := IDLE;
  walker.rest := false;
  undefine done;
  done.valid := false;
  controller_busy := false;
  list_clear(segment);
  list_clear(chain);
end;

-- Stop new traffic and end every pause. A settled state that cannot move
-- and still holds a cell outside the free stores is a deadlock.
rule "inputs settle"
  !settling
==>
begin
  settling := true;
  for q: Queue do
    paused[q] := false;
  end;
end;

-- One core cycle. beat: 0 none, else queue and last of the host beat;
-- event: 1 toggles the pause of queue 0, 2 drains it; stall: the engine
-- waits for the data bank or a credit.
ruleset beat: Choice; event: Event; stall: boolean do
  rule "core cycle"
    beat_legal(beat)
    & (event = 0 | !settling)
    & drain_legal(event, beat)
    & (stall -> (engine.phase != IDLE | grant_count > 0))
  ==>
  var q: Queue;
  var last: boolean;
  var victim: Queue;
  var write_valid: boolean;
  var write_cell: Cell;
  var write_data: Entry;
  var head: Cell;
  var allocated: Cell;
  var popped: boolean;
  var pushed: boolean;
  var push_cell: Cell;
  var chain_count_before: Count;
  var next_notice: Notice;
  var next_command: Command;
  var next_report: Report;
  var next_done: Done;
  var g: Command;
  var tail: boolean;
  var length: Length;
  var i: Count;
  var grant_ready: boolean;
  var supply: boolean;
  begin
    undefine next_notice;
    next_notice.valid := false;
    undefine next_command;
    next_command.valid := false;
    undefine next_report;
    next_report.valid := false;
    undefine next_done;
    next_done.valid := false;
    write_valid := false;
    undefine write_cell;
    undefine write_data;
    grant_ready := false;

    -- free chain head as seen in this cycle
    if chain_head_read then
      assert !isundefined(read_data.next) "free chain head read from an entry not written for it";
      head := read_data.next;
    elsif chain_count > 0 then
      head := chain_head;
    else
      undefine head;
    end;

    -- engine takes the read data of its cell
    if read_owner = ENGINE then
      assert engine.phase = WAITING "read data for an engine that did not read";
      q := engine.queue;
      assert order[q].granted > 0 "engine sends more cells than were granted";
      assert order[q].cell[0] = engine.cell "packet leaves with a cell that is not its own";
      assert order[q].eop[0] = engine.eop "cell leaves with the wrong end of packet";
      list_pop(order[q]);
      order[q].granted := order[q].granted - 1;
      engine.sent := engine.sent + 1;
      assert isundefined(engine.freed) "engine frees a second cell before the first left";
      engine.freed := engine.cell;
      undefine link[engine.cell];
      if engine.eop then
        assert engine.sent = engine.length "packet ends early";
        next_report.valid := true;
        next_report.queue := q;
        next_report.tag := engine.tag;
        next_report.cells := engine.sent;
        if !isundefined(read_data.next) then
          next_report.next := read_data.next;
          next_report.next_eop := read_data.eop;
        end;
        if isundefined(read_data.next) then
          undefine pointer;
        else
          pointer := read_data;
        end;
        engine.phase := IDLE;
        undefine engine.queue;
        undefine engine.tag;
        undefine engine.cell;
        undefine engine.eop;
        undefine engine.sent;
        undefine engine.length;
      else
        assert engine.sent < engine.length "packet runs past its end";
        assert !isundefined(read_data.next) "walk reads an entry not written for its chain";
        engine.cell := read_data.next;
        engine.eop := read_data.eop;
        engine.phase := READY;
      end;
    end;

    -- walker takes the read data of its cell
    if read_owner = WALKER then
      assert walker.phase = WAITING "read data for a walker that did not read";
      assert segment.length > 0 & segment.cell[0] = walker.cell "reclaim frees a cell outside its segment";
      assert segment.eop[0] = walker.eop "reclaim reads the wrong end of packet";
      list_pop(segment);
      walker.cells := walker.cells + 1;
      assert isundefined(walker.freed) "walker frees a second cell before the first left";
      walker.freed := walker.cell;
      undefine link[walker.cell];
      assert !isundefined(read_data.next) "reclaim reads an entry not written for its chain";
      walker.cell := read_data.next;
      walker.eop := read_data.eop;
      walker.phase := READY;
    end;

    -- the last cell of a segment needs no read
    if walker.phase = READY & isundefined(walker.freed) then
      if walker.cell = walker.last then
        assert segment.length = 1 & segment.cell[0] = walker.cell "reclaim stops before the end of its segment";
        list_pop(segment);
        walker.cells := walker.cells + 1;
        walker.freed := walker.cell;
        undefine link[walker.cell];
        next_done.valid := true;
        next_done.queue := walker.queue;
        next_done.cells := walker.cells;
        walker.phase := IDLE;
        undefine walker.queue;
        undefine walker.cell;
        undefine walker.eop;
        undefine walker.last;
        undefine walker.cells;
      end;
    end;

    -- partition: enqueue notice or drain marker
    if notice.valid then
      q := notice.queue;
      if notice.marker then
        assert !qs[q].draining "drain marker for a draining queue";
        qs[q].draining := true;
        qs[q].handed := false;
      else
        assert !qs[q].draining "enqueue notice after the drain marker";
        if qs[q].linkable then
          next_command.valid := true;
          next_command.op := LINK;
          next_command.queue := q;
          next_command.cell := qs[q].tail;
          next_command.next := notice.cell;
          next_command.eop := notice.eop;
        else
          qs[q].head_valid := true;
          qs[q].head := notice.cell;
          qs[q].head_eop := notice.eop;
        end;
        qs[q].tail := notice.cell;
        qs[q].tail_eop := notice.eop;
        qs[q].linkable := true;
        qs[q].cells := qs[q].cells + 1;
        if notice.eop then
          qs[q].packets := qs[q].packets + 1;
        end;
      end;
    end;

    -- partition: report
    supply := false;
    if report.valid then
      q := report.queue;
      assert outstanding > 0 "report without an outstanding grant";
      assert qs[q].cells >= report.cells "report of more cells than queued";
      outstanding := outstanding - 1;
      qs[q].cells := qs[q].cells - report.cells;
      if qs[q].newest_valid then
        if report.tag = qs[q].newest_tag then
          supply := !qs[q].newest_tail & !qs[q].head_valid & qs[q].linkable;
          qs[q].newest_valid := false;
          undefine qs[q].newest_tag;
          undefine qs[q].newest_tail;
        end;
      end;
      if REPORT_FIRST & supply then
        supply_head(q);
      end;
    end;

    -- partition and controller: reclaim done
    if done.valid then
      q := done.queue;
      assert qs[q].cells >= done.cells "reclaim of more cells than queued";
      qs[q].cells := qs[q].cells - done.cells;
      assert controller_busy "reclaim done without a drain";
      controller_busy := false;
    end;

    -- partition: segment, else grant, when no link command has the channel
    if !next_command.valid then
      for h: Queue do
        if !next_command.valid & qs[h].draining & !qs[h].handed
           & (qs[h].head_valid | !qs[h].linkable) then
          next_command.valid := true;
          next_command.op := SEGMENT;
          next_command.queue := h;
          next_command.head := qs[h].head_valid;
          if qs[h].head_valid then
            next_command.cell := qs[h].head;
            next_command.eop := qs[h].head_eop;
            next_command.next := qs[h].tail;
          end;
          assert segment.length = 0 "segment handed over while another is walked";
          for j: 0..CELLS-1 do
            if j >= order[h].granted & j < order[h].length then
              list_append(segment, order[h].cell[j], order[h].eop[j]);
            end;
          end;
          while order[h].length > order[h].granted do
            order[h].length := order[h].length - 1;
            undefine order[h].cell[order[h].length];
            undefine order[h].eop[order[h].length];
          end;
          qs[h].head_valid := false;
          undefine qs[h].head;
          undefine qs[h].head_eop;
          qs[h].linkable := false;
          undefine qs[h].tail;
          undefine qs[h].tail_eop;
          qs[h].packets := 0;
          if chain_valid then
            if chain_queue = h then
              chain_valid := false;
              undefine chain_queue;
            end;
          end;
          qs[h].handed := true;
        end;
      end;
    end;
    if !next_command.valid & exists h: Queue do eligible(h) endexists then
      for h: Queue do
        if eligible(h) then
          q := h;
        end;
      end;
      i := order[q].granted;
      length := 0;
      while i < order[q].length & length = 0 do
        if order[q].eop[i] then
          length := i + 1 - order[q].granted;
        end;
        i := i + 1;
      end;
      assert length > 0 "grant of a queue without a whole packet";
      order[q].granted := order[q].granted + length;
      tail := qs[q].packets = 1 & qs[q].tail_eop;
      next_command.valid := true;
      next_command.op := GRANT;
      next_command.queue := q;
      next_command.tag := next_tag;
      next_command.head := qs[q].head_valid;
      if qs[q].head_valid then
        next_command.cell := qs[q].head;
        next_command.eop := qs[q].head_eop;
      end;
      next_command.length := length;
      qs[q].head_valid := false;
      undefine qs[q].head;
      undefine qs[q].head_eop;
      qs[q].packets := qs[q].packets - 1;
      qs[q].newest_valid := true;
      qs[q].newest_tag := next_tag;
      qs[q].newest_tail := tail;
      if tail then
        qs[q].linkable := false;
        undefine qs[q].tail;
        undefine qs[q].tail_eop;
        chain_valid := false;
        undefine chain_queue;
      else
        chain_valid := true;
        chain_queue := q;
      end;
      outstanding := outstanding + 1;
      next_tag := (next_tag + 1) % TAGS;
    end;

    -- the faulty order lets a report's head overwrite a grant of this cycle
    if !REPORT_FIRST & supply then
      supply_head(report.queue);
    end;

    -- partition: leave drain, passed on by the ingress to the controller
    for h: Queue do
      if qs[h].draining & qs[h].handed & !paused[h] then
        qs[h].draining := false;
        qs[h].handed := false;
        ingress_drain[h] := false;
        mask[h] := false;
      end;
    end;

    -- link unit applies last cycle's command
    if command.valid then
      switch command.op
      case LINK:
        assert follows(order[command.queue], command.cell, command.next)
             | follows(segment, command.cell, command.next)
          "link to a cell that does not follow the tail in its queue";
        write_valid := true;
        write_cell := command.cell;
        write_data.next := command.next;
        write_data.eop := command.eop;
      case GRANT:
        assert grant_count < MAX_GRANTS "grant FIFO overflow";
        grant_ready := true;
      case SEGMENT:
        assert walker.phase = IDLE "segment while the walker is busy";
        if command.head then
          walker.phase := READY;
          walker.queue := command.queue;
          walker.cell := command.cell;
          walker.eop := command.eop;
          walker.last := command.next;
          walker.cells := 0;
        else
          assert segment.length = 0 "empty segment for a queue with ungranted cells";
          assert !next_done.valid "two reclaim completions in one cycle";
          next_done.valid := true;
          next_done.queue := command.queue;
          next_done.cells := 0;
        end;
      end;
    end;

    -- engine takes the next grant
    if engine.phase = IDLE & grant_count > 0 & !stall then
      g := grants[0];
      for j: 0..MAX_GRANTS-2 do
        if j + 1 < grant_count then
          grants[j] := grants[j + 1];
        end;
      end;
      grant_count := grant_count - 1;
      undefine grants[grant_count];
      engine.queue := g.queue;
      engine.tag := g.tag;
      engine.sent := 0;
      engine.length := g.length;
      if g.head then
        engine.cell := g.cell;
        engine.eop := g.eop;
      else
        assert !isundefined(pointer.next) "grant without head while the engine pointer is unknown";
        engine.cell := pointer.next;
        engine.eop := pointer.eop;
      end;
      undefine pointer;
      engine.phase := READY;
    end;
    if grant_ready then
      grants[grant_count] := command;
      grant_count := grant_count + 1;
    end;

    -- host beat and allocation; a beat that finds no cell waits
    undefine allocated;
    popped := false;
    if beat > 0 then
      q := (beat - 1) / 2;
      last := (beat - 1) % 2 = 1;
      if beat_takes_cell(q) then
        if recycle_count > 0 then
          allocated := recycle[0];
          for j: 0..RECYCLE_SLOTS-1 do
            if j + 1 < recycle_count then
              recycle[j] := recycle[j + 1];
            end;
          end;
          recycle_count := recycle_count - 1;
          undefine recycle[recycle_count];
        elsif fill < CELLS then
          allocated := fill;
          fill := fill + 1;
        elsif chain_count > 0 then
          assert chain.length > 0 & chain.cell[0] = head "free chain pop takes a cell that is not its head";
          list_pop(chain);
          allocated := head;
          popped := true;
        end;
      end;
    end;
    if beat > 0 & (!beat_takes_cell(q) | !isundefined(allocated)) then
      if !isundefined(allocated) then
        list_append(order[q], allocated, last);
        next_notice.valid := true;
        next_notice.marker := false;
        next_notice.queue := q;
        next_notice.cell := allocated;
        next_notice.eop := last;
      end;
      if last then
        ingress.active := false;
        undefine ingress.queue;
        ingress.taken := 0;
        ingress.discard := false;
      else
        ingress.active := true;
        ingress.queue := q;
        ingress.taken := ingress.taken + 1;
        ingress.discard := isundefined(allocated);
      end;
      ingress.rest := true;
    else
      ingress.rest := false;
    end;

    -- freed cells go to the recycle FIFO, else to the push register
    if !isundefined(engine.freed) then
      if recycle_count < RECYCLE_SLOTS then
        recycle[recycle_count] := engine.freed;
        recycle_count := recycle_count + 1;
        undefine engine.freed;
      elsif isundefined(push) then
        push := engine.freed;
        undefine engine.freed;
      end;
    end;
    if !isundefined(walker.freed) then
      if recycle_count < RECYCLE_SLOTS then
        recycle[recycle_count] := walker.freed;
        recycle_count := recycle_count + 1;
        undefine walker.freed;
      elsif isundefined(push) then
        push := walker.freed;
        undefine walker.freed;
      end;
    end;

    -- pause toggle or drain command
    if event = 1 then
      paused[0] := !paused[0];
    end;
    if event = 2 then
      victim := 0;
      mask[victim] := true;
      controller_busy := true;
      assert !ingress_drain[victim] "drain command for a queue already draining at ingress";
      ingress_drain[victim] := true;
      if ingress.active then
        if ingress.queue = victim then
          ingress.discard := true;
        end;
      end;
      next_notice.valid := true;
      next_notice.marker := true;
      next_notice.queue := victim;
    end;

    -- write port: a link command first, else the push register
    chain_count_before := chain_count;
    pushed := false;
    if !isundefined(push) then
      if chain_count_before = 0 then
        pushed := true;
      elsif !write_valid then
        write_valid := true;
        write_cell := chain_tail;
        write_data.next := push;
        write_data.eop := false;
        pushed := true;
      end;
    end;

    -- read port: pop, engine, walker, with the same-cycle write merged
    read_owner := NOBODY;
    undefine read_cell;
    if popped then
      read_owner := POP;
      read_cell := head;
    elsif engine.phase = READY & !stall & isundefined(engine.freed) then
      read_owner := ENGINE;
      read_cell := engine.cell;
      engine.phase := WAITING;
    elsif walker.phase = READY & !walker.rest & isundefined(walker.freed)
          & walker.cell != walker.last then
      read_owner := WALKER;
      read_cell := walker.cell;
      walker.phase := WAITING;
    end;
    walker.rest := read_owner = WALKER;
    undefine read_data;
    if read_owner != NOBODY then
      if !isundefined(link[read_cell].next) then
        read_data := link[read_cell];
      end;
      if FORWARD & write_valid then
        if write_cell = read_cell then
          read_data := write_data;
        end;
      end;
    end;
    if write_valid then
      link[write_cell] := write_data;
    end;
    if popped then
      undefine link[head];
    end;

    -- free chain registers
    if popped then
      chain_count := chain_count - 1;
    end;
    if pushed then
      push_cell := push;
      undefine push;
      list_append(chain, push_cell, false);
      chain_count := chain_count + 1;
      chain_tail := push_cell;
    end;
    if chain_count = 0 then
      undefine chain_head;
      chain_head_read := false;
      undefine chain_tail;
    elsif popped then
      undefine chain_head;
      chain_head_read := true;
    elsif pushed & chain_count_before = 0 then
      chain_head := push_cell;
      chain_head_read := false;
    elsif chain_count_before > 0 then
      chain_head := head;
      chain_head_read := false;
    end;

    -- registers between the units
    notice := next_notice;
    command := next_command;
    report := next_report;
    done := next_done;
  end;
end;

rule "settled and idle"
  settling & !notice.valid & !command.valid & !report.valid & !done.valid
  & grant_count = 0 & engine.phase = IDLE & walker.phase = IDLE & read_owner = NOBODY
  & isundefined(engine.freed) & isundefined(walker.freed) & isundefined(push)
  & forall q: Queue do order[q].length = 0 | (ingress.active & ingress.queue = q) endforall
==>
begin
  idle_toggle := !idle_toggle;
end;

-- Properties

invariant "every cell in exactly one place"
  forall c: Cell do places(c) = 1 endforall;

invariant "free chain count matches its cells"
  chain_count = chain.length;

invariant "free chain head is its oldest cell"
  chain_count > 0 & !chain_head_read -> chain_head = chain.cell[0];

invariant "a known head implies a linkable tail"
  forall q: Queue do qs[q].head_valid -> qs[q].linkable endforall;

invariant "depth matches the queue when quiet"
  !notice.valid & !command.valid & !report.valid & !done.valid & grant_count = 0
  & engine.phase = IDLE & walker.phase = IDLE
  -> forall q: Queue do qs[q].cells = order[q].length endforall;
