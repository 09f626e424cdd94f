-- Queue protocol messages

const
  CELLS: 4;
  QUEUES: 2;
  MAX_PACKET: 2;
  MAX_GRANTS: 2;
  TAGS: 2;
  NOTICE_SLOTS: 3;
  COMMAND_SLOTS: 3;

  -- Set by make model-fault: any report of the queue may supply its head.
  FAULT_ANY_TAG: false;

type
  Cell: scalarset(CELLS);
  Queue: 0..QUEUES-1;
  Tag: 0..TAGS-1;
  Count: 0..CELLS;
  Depth: 0..3*CELLS;
  Length: 0..MAX_PACKET;

  Notice: record
    marker: boolean;
    queue: Queue;
    cell: Cell;
    eop: boolean;
  end;

  Operation: enum { LINK, GRANT, SEGMENT };

  Command: record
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
    queue: Queue;
    tag: Tag;
    next: Cell;
    next_eop: boolean;
    cells: Count;
  end;

  Entry: record
    next: Cell;
    eop: boolean;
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

  Segment: record
    valid: boolean;
    queue: Queue;
    first: Cell;
    eop: boolean;
    last: Cell;
  end;

  Ingress: record
    active: boolean;
    queue: Queue;
    taken: Length;
    discard: boolean;
  end;

  CellList: record
    length: Count;
    granted: Count;
    cell: array [0..CELLS-1] of Cell;
    eop: array [0..CELLS-1] of boolean;
  end;

var
  -- host and pause inputs stop once settling starts
  settling: boolean;
  paused: array [Queue] of boolean;
  free: array [Cell] of boolean;

  -- ingress
  ingress: Ingress;
  ingress_drain: array [Queue] of boolean;

  -- notice stream, ingress to partition
  notices: array [0..NOTICE_SLOTS-1] of Notice;
  notice_count: 0..NOTICE_SLOTS;

  -- partition queue state
  qs: array [Queue] of QueueState;
  chain_valid: boolean;
  chain_queue: Queue;
  outstanding: 0..MAX_GRANTS;
  next_tag: Tag;

  -- ordered command channel, partition to link unit
  commands: array [0..COMMAND_SLOTS-1] of Command;
  command_count: 0..COMMAND_SLOTS;

  -- link unit
  link: array [Cell] of Entry;
  grants: array [0..MAX_GRANTS-1] of Command;
  grant_count: 0..MAX_GRANTS;
  pointer: Entry;
  walker: Segment;

  -- reports, engine to partition
  reports: array [0..MAX_GRANTS-1] of Report;
  report_count: 0..MAX_GRANTS;

  -- reclaim controller
  controller_busy: boolean;
  mask: array [Queue] of boolean;

  -- ghost order of every queue and of the reclaim segment
  order: array [Queue] of CellList;
  segment: CellList;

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

-- Channel helpers

procedure send_notice(n: Notice);
begin
  assert notice_count < NOTICE_SLOTS "notice stream overflow";
  notices[notice_count] := n;
  notice_count := notice_count + 1;
end;

procedure pop_notice();
begin
  for i: 0..NOTICE_SLOTS-2 do
    if i + 1 < notice_count then
      notices[i] := notices[i + 1];
    end;
  end;
  notice_count := notice_count - 1;
  undefine notices[notice_count];
end;

procedure send_command(c: Command);
begin
  assert command_count < COMMAND_SLOTS "command channel overflow";
  commands[command_count] := c;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i: 0..COMMAND_SLOTS-2 do
    if i + 1 < command_count then
      commands[i] := commands[i + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

procedure pop_grant();
begin
  for i: 0..MAX_GRANTS-2 do
    if i + 1 < grant_count then
      grants[i] := grants[i + 1];
    end;
  end;
  grant_count := grant_count - 1;
  undefine grants[grant_count];
end;

procedure pop_report();
begin
  for i: 0..MAX_GRANTS-2 do
    if i + 1 < report_count then
      reports[i] := reports[i + 1];
    end;
  end;
  report_count := report_count - 1;
  undefine reports[report_count];
end;

-- Free a cell and forget its link entry
procedure free_cell(c: Cell);
begin
  assert !free[c] "cell freed twice";
  free[c] := true;
  undefine link[c];
end;

-- Report a finished walk to the partition and the controller
procedure reclaim_done(q: Queue; cells: Count);
begin
  assert controller_busy "reclaim done without a drain";
  assert qs[q].cells >= cells "reclaim of more cells than queued";
  qs[q].cells := qs[q].cells - cells;
  controller_busy := false;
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

startstate
begin
  settling := false;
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
  for c: Cell do
    free[c] := true;
  end;
  undefine link;
  ingress.active := false;
  undefine ingress.queue;
  ingress.taken := 0;
  ingress.discard := false;
  undefine notices;
  notice_count := 0;
  chain_valid := false;
  undefine chain_queue;
  outstanding := 0;
  next_tag := 0;
  undefine commands;
  command_count := 0;
  undefine grants;
  grant_count := 0;
  undefine pointer;
  undefine walker;
  walker.valid := false;
  undefine reports;
  report_count := 0;
  controller_busy := false;
  list_clear(segment);
end;

-- Host and pause inputs

-- Stop new traffic and end every pause. The checker runs with stuck
-- detection, so a settled state where nothing can move and some cell is not
-- free is a deadlock.
rule "inputs settle"
  !settling
==>
begin
  settling := true;
  for q: Queue do
    paused[q] := false;
  end;
end;

ruleset q: Queue do
  rule "pause toggles"
    !settling
  ==>
  begin
    paused[q] := !paused[q];
  end;
end;

ruleset q: Queue; last: boolean; c: Cell do
  rule "host beat takes a cell"
    free[c] & notice_count < NOTICE_SLOTS & (!settling | ingress.active)
    & (ingress.active -> (ingress.queue = q & !ingress.discard))
    & (!ingress.active -> !ingress_drain[q])
    & (ingress.taken = MAX_PACKET - 1 -> last)
  ==>
  var n: Notice;
  begin
    free[c] := false;
    list_append(order[q], c, last);
    n.marker := false;
    n.queue := q;
    n.cell := c;
    n.eop := last;
    send_notice(n);
    if last then
      ingress.active := false;
      undefine ingress.queue;
      ingress.taken := 0;
    else
      ingress.active := true;
      ingress.queue := q;
      ingress.taken := ingress.taken + 1;
    end;
  end;
end;

ruleset q: Queue; last: boolean do
  rule "host beat discarded"
    (!settling | ingress.active)
    & (ingress.active -> (ingress.queue = q & ingress.discard))
    & (!ingress.active -> ingress_drain[q])
    & (ingress.taken = MAX_PACKET - 1 -> last)
  ==>
  begin
    if last then
      ingress.active := false;
      undefine ingress.queue;
      ingress.taken := 0;
      ingress.discard := false;
    else
      ingress.active := true;
      ingress.queue := q;
      ingress.taken := ingress.taken + 1;
      ingress.discard := true;
    end;
  end;
end;

-- Reclaim controller and ingress drain, with storm taken as any pause.
-- The drain command reaches the ingress when the victim is picked,
-- because picking can happen at any time anyway.

ruleset q: Queue do
  rule "controller drains victim"
    paused[q] & !mask[q] & !controller_busy & notice_count < NOTICE_SLOTS
  ==>
  var n: Notice;
  begin
    mask[q] := true;
    controller_busy := true;
    assert !ingress_drain[q] "drain command for a queue already draining at ingress";
    ingress_drain[q] := true;
    if ingress.active then
      if ingress.queue = q then
        ingress.discard := true;
      end;
    end;
    n.marker := true;
    n.queue := q;
    undefine n.cell;
    undefine n.eop;
    send_notice(n);
  end;
end;

-- Partition

rule "partition takes enqueue notice"
  notice_count > 0 & !notices[0].marker & command_count < COMMAND_SLOTS
==>
var n: Notice;
var c: Command;
var q: Queue;
begin
  n := notices[0];
  pop_notice();
  q := n.queue;
  assert !qs[q].draining "enqueue notice after the drain marker";
  if qs[q].linkable then
    undefine c;
    c.op := LINK;
    c.queue := q;
    c.cell := qs[q].tail;
    c.next := n.cell;
    c.eop := n.eop;
    send_command(c);
  else
    qs[q].head_valid := true;
    qs[q].head := n.cell;
    qs[q].head_eop := n.eop;
  end;
  qs[q].tail := n.cell;
  qs[q].tail_eop := n.eop;
  qs[q].linkable := true;
  qs[q].cells := qs[q].cells + 1;
  if n.eop then
    qs[q].packets := qs[q].packets + 1;
  end;
end;

rule "partition takes drain marker"
  notice_count > 0 & notices[0].marker
==>
var q: Queue;
begin
  q := notices[0].queue;
  pop_notice();
  assert !qs[q].draining "drain marker for a draining queue";
  qs[q].draining := true;
  qs[q].handed := false;
end;

rule "partition takes report"
  report_count > 0
==>
var r: Report;
var q: Queue;
begin
  r := reports[0];
  pop_report();
  q := r.queue;
  assert outstanding > 0 "report without an outstanding grant";
  assert qs[q].cells >= r.cells "report of more cells than queued";
  outstanding := outstanding - 1;
  qs[q].cells := qs[q].cells - r.cells;
  if qs[q].newest_valid then
    if FAULT_ANY_TAG | r.tag = qs[q].newest_tag then
      if !qs[q].newest_tail & !qs[q].head_valid & qs[q].linkable then
        assert !isundefined(r.next) "report supplies a head that was never linked";
        qs[q].head_valid := true;
        qs[q].head := r.next;
        qs[q].head_eop := r.next_eop;
      end;
      qs[q].newest_valid := false;
      undefine qs[q].newest_tag;
      undefine qs[q].newest_tail;
    end;
  end;
end;

rule "partition grants"
  command_count < COMMAND_SLOTS & exists q: Queue do eligible(q) endexists
==>
var winner: Queue;
var c: Command;
var tail: boolean;
var length: Length;
var i: Count;
begin
  for q: Queue do
    if eligible(q) then
      winner := q;
    end;
  end;

  -- ghost length of the granted packet
  i := order[winner].granted;
  length := 0;
  while i < order[winner].length & length = 0 do
    if order[winner].eop[i] then
      length := i + 1 - order[winner].granted;
    end;
    i := i + 1;
  end;
  assert length > 0 "grant of a queue without a whole packet";
  order[winner].granted := order[winner].granted + length;

  tail := qs[winner].packets = 1 & qs[winner].tail_eop;
  undefine c;
  c.op := GRANT;
  c.queue := winner;
  c.tag := next_tag;
  c.head := qs[winner].head_valid;
  if qs[winner].head_valid then
    c.cell := qs[winner].head;
    c.eop := qs[winner].head_eop;
  end;
  c.length := length;
  send_command(c);

  qs[winner].head_valid := false;
  undefine qs[winner].head;
  undefine qs[winner].head_eop;
  qs[winner].packets := qs[winner].packets - 1;
  qs[winner].newest_valid := true;
  qs[winner].newest_tag := next_tag;
  qs[winner].newest_tail := tail;
  if tail then
    qs[winner].linkable := false;
    undefine qs[winner].tail;
    undefine qs[winner].tail_eop;
    chain_valid := false;
    undefine chain_queue;
  else
    chain_valid := true;
    chain_queue := winner;
  end;
  outstanding := outstanding + 1;
  next_tag := (next_tag + 1) % TAGS;
end;

ruleset q: Queue do
  rule "partition hands over segment"
    qs[q].draining & !qs[q].handed & (qs[q].head_valid | !qs[q].linkable)
    & command_count < COMMAND_SLOTS
  ==>
  var c: Command;
  begin
    undefine c;
    c.op := SEGMENT;
    c.queue := q;
    c.head := qs[q].head_valid;
    if qs[q].head_valid then
      c.cell := qs[q].head;
      c.eop := qs[q].head_eop;
      c.next := qs[q].tail;
    end;
    send_command(c);

    -- ghost: the ungranted cells move to the segment
    assert segment.length = 0 "segment handed over while another is walked";
    for i: 0..CELLS-1 do
      if i >= order[q].granted & i < order[q].length then
        list_append(segment, order[q].cell[i], order[q].eop[i]);
      end;
    end;
    while order[q].length > order[q].granted do
      order[q].length := order[q].length - 1;
      undefine order[q].cell[order[q].length];
      undefine order[q].eop[order[q].length];
    end;

    qs[q].head_valid := false;
    undefine qs[q].head;
    undefine qs[q].head_eop;
    qs[q].linkable := false;
    undefine qs[q].tail;
    undefine qs[q].tail_eop;
    qs[q].packets := 0;
    if chain_valid then
      if chain_queue = q then
        chain_valid := false;
        undefine chain_queue;
      end;
    end;
    qs[q].handed := true;
  end;

  -- The leave reaches the controller through the ingress, so a new drain
  -- command can never overtake it.
  rule "partition leaves drain"
    qs[q].draining & qs[q].handed & !paused[q]
  ==>
  begin
    assert ingress_drain[q] "leave for a queue not draining at ingress";
    assert mask[q] "leave for a queue that is not masked";
    qs[q].draining := false;
    qs[q].handed := false;
    ingress_drain[q] := false;
    mask[q] := false;
  end;
end;

-- Link unit

rule "link unit applies command"
  command_count > 0
==>
var c: Command;
var q: Queue;
begin
  c := commands[0];
  pop_command();
  q := c.queue;
  switch c.op
  case LINK:
    assert follows(order[q], c.cell, c.next) | follows(segment, c.cell, c.next)
      "link to a cell that does not follow the tail in its queue";
    assert isundefined(link[c.cell].next) "link entry written twice";
    link[c.cell].next := c.next;
    link[c.cell].eop := c.eop;
  case GRANT:
    assert grant_count < MAX_GRANTS "grant FIFO overflow";
    grants[grant_count] := c;
    grant_count := grant_count + 1;
  case SEGMENT:
    assert !walker.valid "segment while the walker is busy";
    if c.head then
      walker.valid := true;
      walker.queue := q;
      walker.first := c.cell;
      walker.eop := c.eop;
      walker.last := c.next;
    else
      assert segment.length = 0 "empty segment for a queue with ungranted cells";
      reclaim_done(q, 0);
    end;
  end;
end;

-- Each packet is read in one step, because only the entry of its last cell
-- can race with a link write.
rule "engine sends a packet"
  grant_count > 0
==>
var g: Command;
var c: Cell;
var eop: boolean;
var sent: Count;
var r: Report;
begin
  g := grants[0];
  pop_grant();
  if g.head then
    c := g.cell;
    eop := g.eop;
  else
    assert !isundefined(pointer.next) "grant without head while the engine pointer is unknown";
    c := pointer.next;
    eop := pointer.eop;
  end;
  sent := 0;

  while true do
    -- ghost: the cell is the oldest granted cell of its queue
    assert order[g.queue].granted > 0 "engine sends more cells than were granted";
    assert order[g.queue].cell[0] = c "packet leaves with a cell that is not its own";
    assert order[g.queue].eop[0] = eop "cell leaves with the wrong end of packet";
    list_pop(order[g.queue]);
    order[g.queue].granted := order[g.queue].granted - 1;
    sent := sent + 1;

    if eop then
      assert sent = g.length "packet ends early";
      r.queue := g.queue;
      r.tag := g.tag;
      r.cells := sent;
      if isundefined(link[c].next) then
        undefine r.next;
        undefine r.next_eop;
        undefine pointer;
      else
        r.next := link[c].next;
        r.next_eop := link[c].eop;
        pointer := link[c];
      end;
      assert report_count < MAX_GRANTS "report channel overflow";
      reports[report_count] := r;
      report_count := report_count + 1;
      free_cell(c);
      return;
    end;

    assert sent < g.length "packet runs past its end";
    assert !isundefined(link[c].next) "walk reads an entry not written for its chain";
    g.cell := link[c].next;
    g.eop := link[c].eop;
    free_cell(c);
    c := g.cell;
    eop := g.eop;
  end;
end;

rule "walker reclaims segment"
  walker.valid
==>
var c: Cell;
var eop: boolean;
var cells: Count;
var next: Entry;
begin
  c := walker.first;
  eop := walker.eop;
  cells := 0;
  while true do
    assert segment.length > 0 "reclaim walks past its segment";
    assert segment.cell[0] = c "reclaim frees a cell outside its segment";
    assert segment.eop[0] = eop "reclaim reads the wrong end of packet";
    list_pop(segment);
    cells := cells + 1;
    if c = walker.last then
      assert segment.length = 0 "reclaim stops before the end of its segment";
      free_cell(c);
      reclaim_done(walker.queue, cells);
      undefine walker;
      walker.valid := false;
      return;
    end;
    assert !isundefined(link[c].next) "reclaim reads an entry not written for its chain";
    next := link[c];
    free_cell(c);
    c := next.next;
    eop := next.eop;
  end;
end;

-- Properties

function grants_in_channel(): Count;
var n: Count;
begin
  n := 0;
  for i: 0..COMMAND_SLOTS-1 do
    if i < command_count then
      if commands[i].op = GRANT then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  return notice_count = 0 & command_count = 0 & grant_count = 0 & report_count = 0
       & !walker.valid;
end;

invariant "every cell in exactly one place"
  forall c: Cell do
    (free[c] ? 1 : 0)
    + (list_holds(order[0], c) ? 1 : 0)
    + (list_holds(order[1], c) ? 1 : 0)
    + (list_holds(segment, c) ? 1 : 0) = 1
  endforall;

invariant "every outstanding grant is in the channel, the FIFO or a report"
  outstanding = grants_in_channel() + grant_count + report_count;

invariant "a known head implies a linkable tail"
  forall q: Queue do qs[q].head_valid -> qs[q].linkable endforall;

invariant "depth matches the queue when quiet"
  quiet() -> forall q: Queue do qs[q].cells = order[q].length endforall;

rule "settled and idle"
  settling & quiet() & forall c: Cell do free[c] endforall
==>
begin
end;
