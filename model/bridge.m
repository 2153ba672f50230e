-- Register bridge of Suriname-TM as messages between its two halves.
--
-- One register stands for the whole map. Its value is 0 after a core reset,
-- the tag of the last write (1 to 3), or 4 after a change made by the core
-- (a counter event). Each toggle change is a message in its
-- synchronizer, and the two register file cycles are one access step. A
-- fabric reset is taken as a single step, because the fabric issues nothing
-- while hresetn is low.

const
  DEPTH : 3;

type
  Level    : 0 .. 1;
  Value    : 0 .. 4;
  Tag      : 1 .. 3;
  Kind     : enum { READ, WRITE, BAD_WRITE };
  Master   : enum { M_IDLE, M_BUSY };
  Slave    : enum { S_IDLE, S_START, S_WAIT, S_ERROR };
  Access   : enum { A_IDLE, A_ACCESS, A_DONE };
  Outcome  : enum { W_PENDING, W_OKAY, W_ERROR, W_ABANDONED };

  Transfer : record
    kind : Kind;
    tag  : Tag;
  end;

  Channel : record
    count : 0 .. DEPTH;
    level : array [1 .. DEPTH] of Level;
  end;

var
  -- fabric master and the checks' bookkeeping
  master          : Master;
  master_transfer : Transfer;
  window          : array [Value] of boolean;
  outcome         : array [Tag] of Outcome;
  applied         : array [Tag] of 0 .. 1;
  erased          : array [Tag] of boolean;

  -- slave and hclk half
  slave              : Slave;
  slave_transfer     : Transfer;
  request_toggle     : Level;
  held               : Transfer;
  acknowledge_synced : Level;
  acknowledge_seen   : Level;

  -- clk half and register file
  request_synced     : Level;
  request_seen       : Level;
  access             : Access;
  captured           : Transfer;
  access_value       : Value;
  acknowledge_toggle : Level;
  read_held          : Value;
  register           : Value;

  -- synchronizers
  request_channel     : Channel;
  acknowledge_channel : Channel;

  -- resets
  core_reset     : boolean;
  hclk_copy      : boolean;
  clk_copy       : boolean;
  hclk_taken     : boolean;
  clk_taken      : boolean;
  resets_stopped : boolean;

-- channels

-- a synchronizer held in reset ignores its input, and samples it afresh on
-- release
procedure send(var c : Channel; l : Level; held_in_reset : boolean);
begin
  if held_in_reset then
    return;
  end;
  if c.count = DEPTH then
    error "synchronizer channel overflow";
  end;
  c.count := c.count + 1;
  c.level[c.count] := l;
end;

procedure pop(var c : Channel);
begin
  for i : 1 .. DEPTH - 1 do
    if i < c.count then
      c.level[i] := c.level[i + 1];
    end;
  end;
  undefine c.level[c.count];
  c.count := c.count - 1;
end;

procedure restart(var c : Channel; l : Level);
begin
  undefine c;
  c.count := 0;
  if l = 1 then
    send(c, l, false);
  end;
end;

-- register changes

procedure set_register(v : Value);
begin
  register := v;
  if master = M_BUSY & master_transfer.kind = READ then
    window[v] := true;
  end;
end;

procedure finish_master();
begin
  master := M_IDLE;
  undefine master_transfer;
  undefine window;
end;

-- once its copy of the core reset is asserted, the hclk domain takes that
-- reset at its next edge before anything else
function hclk_edge_free() : boolean;
begin
  return !(hclk_copy & !hclk_taken);
end;

startstate
begin
  master := M_IDLE;
  undefine master_transfer;
  undefine window;
  for t : Tag do
    outcome[t] := W_OKAY;
    applied[t] := 0;
    erased[t] := false;
  end;

  slave := S_IDLE;
  undefine slave_transfer;
  request_toggle := 0;
  undefine held;
  acknowledge_synced := 0;
  acknowledge_seen := 0;

  request_synced := 0;
  request_seen := 0;
  access := A_IDLE;
  undefine captured;
  undefine access_value;
  acknowledge_toggle := 0;
  undefine read_held;
  register := 0;

  restart(request_channel, 0);
  restart(acknowledge_channel, 0);

  core_reset := false;
  hclk_copy := false;
  clk_copy := false;
  hclk_taken := true;
  clk_taken := true;
  resets_stopped := false;
end;

-- master and slave on hclk

-- a write takes a tag that no earlier write still holds in the bridge
function tag_in_bridge(t : Tag) : boolean;
begin
  return (!isundefined(held.kind) & held.kind != READ & held.tag = t)
       | (!isundefined(captured.kind) & captured.kind != READ & captured.tag = t);
end;

procedure issue(kind : Kind; tag : Tag);
begin
  master := M_BUSY;
  master_transfer.kind := kind;
  if kind != READ then
    master_transfer.tag := tag;
    outcome[tag] := W_PENDING;
    applied[tag] := 0;
    erased[tag] := false;
  else
    undefine master_transfer.tag;
    for v : Value do
      window[v] := (v = register);
    end;
  end;
  slave_transfer := master_transfer;
  if hclk_copy | kind = BAD_WRITE then
    slave := S_ERROR;
  else
    slave := S_START;
  end;
end;

rule "master issues a read"
  master = M_IDLE & slave = S_IDLE & hclk_edge_free()
==>
begin
  issue(READ, 1);
end;

ruleset kind : Kind; tag : Tag do
  rule "master issues a write"
    kind != READ & master = M_IDLE & slave = S_IDLE & hclk_edge_free() & !tag_in_bridge(tag)
  ==>
  begin
    issue(kind, tag);
  end;
end;

rule "slave carries the transfer"
  slave = S_START & !hclk_copy & request_toggle = acknowledge_seen
==>
begin
  request_toggle := 1 - request_toggle;
  held := slave_transfer;
  send(request_channel, request_toggle, clk_copy);
  slave := S_WAIT;
end;

rule "slave ends the transfer with ERROR"
  slave = S_ERROR & hclk_edge_free()
==>
begin
  assert master = M_BUSY "ERROR with no transfer on the bus";
  if master_transfer.kind != READ then
    -- a write cut by a core reset can have taken effect, if the clk half
    -- is about to take the reset that undoes it
    assert applied[master_transfer.tag] = 0 | erased[master_transfer.tag] | (clk_copy & !clk_taken)
      "a write that got ERROR has taken effect";
    outcome[master_transfer.tag] := W_ERROR;
  end;
  finish_master();
  slave := S_IDLE;
  undefine slave_transfer;
end;

rule "hclk half sees the acknowledge"
  !hclk_copy & acknowledge_synced != acknowledge_seen
==>
begin
  if request_toggle = acknowledge_seen then
    error "acknowledge with no request outstanding";
  end;
  acknowledge_seen := acknowledge_synced;
  if slave = S_WAIT then
    assert master = M_BUSY "OKAY with no transfer on the bus";
    if master_transfer.kind = READ then
      assert !isundefined(read_held) "read data not loaded";
      assert window[read_held] "read returned a value the register never held during the read";
    else
      assert applied[master_transfer.tag] = 1 & !erased[master_transfer.tag]
        "a write got OKAY without taking effect once";
      outcome[master_transfer.tag] := W_OKAY;
    end;
    finish_master();
    slave := S_IDLE;
    undefine slave_transfer;
  end;
end;

rule "hclk half takes the core reset"
  hclk_copy & !hclk_taken
==>
begin
  hclk_taken := true;
  if request_toggle = 1 then
    request_toggle := 0;
    send(request_channel, 0, clk_copy);
  end;
  undefine held;
  acknowledge_synced := 0;
  acknowledge_seen := 0;
  restart(acknowledge_channel, 0);
  if slave = S_START | slave = S_WAIT then
    slave := S_ERROR;
  end;
end;

rule "fabric reset"
  !resets_stopped
==>
begin
  if master = M_BUSY & master_transfer.kind != READ then
    if outcome[master_transfer.tag] = W_PENDING then
      outcome[master_transfer.tag] := W_ABANDONED;
    end;
  end;
  if master = M_BUSY then
    finish_master();
  end;
  slave := S_IDLE;
  undefine slave_transfer;
end;

-- synchronizers

rule "request reaches the clk half"
  !clk_copy & request_channel.count > 0
==>
begin
  request_synced := request_channel.level[1];
  pop(request_channel);
end;

rule "request level too short to be sampled"
  !clk_copy & request_channel.count > 1
==>
begin
  pop(request_channel);
end;

rule "acknowledge reaches the hclk half"
  !hclk_copy & acknowledge_channel.count > 0
==>
begin
  acknowledge_synced := acknowledge_channel.level[1];
  pop(acknowledge_channel);
end;

rule "acknowledge level too short to be sampled"
  !hclk_copy & acknowledge_channel.count > 1
==>
begin
  pop(acknowledge_channel);
end;

-- clk half and register file

rule "clk half sees a request"
  !clk_copy & request_synced != request_seen
==>
begin
  if access != A_IDLE then
    error "request seen while an access is in progress";
  end;
  if isundefined(held.kind) then
    error "request seen with no transfer held";
  end;
  request_seen := request_synced;
  captured := held;
  access := A_ACCESS;
end;

rule "register file access"
  !clk_copy & access = A_ACCESS
==>
begin
  switch captured.kind
  case BAD_WRITE:
    error "a transfer that gets ERROR reached the register file";
  case WRITE:
    if applied[captured.tag] != 0 then
      error "write applied twice";
    end;
    if outcome[captured.tag] = W_OKAY | outcome[captured.tag] = W_ERROR then
      error "write applied after its response";
    end;
    applied[captured.tag] := 1;
    set_register(captured.tag);
    access_value := 0;
  case READ:
    access_value := register;
  end;
  access := A_DONE;
end;

rule "clk half acknowledges"
  !clk_copy & access = A_DONE
==>
begin
  if acknowledge_toggle = request_seen then
    error "acknowledge with no change of level";
  end;
  acknowledge_toggle := request_seen;
  read_held := access_value;
  send(acknowledge_channel, acknowledge_toggle, hclk_copy);
  access := A_IDLE;
  undefine captured;
  undefine access_value;
end;

rule "core changes the register"
  !clk_copy & register != 4
==>
begin
  set_register(4);
end;

rule "clk half takes the core reset"
  clk_copy & !clk_taken
==>
begin
  clk_taken := true;
  request_synced := 0;
  request_seen := 0;
  restart(request_channel, 0);
  access := A_IDLE;
  undefine captured;
  undefine access_value;
  if acknowledge_toggle = 1 then
    acknowledge_toggle := 0;
    send(acknowledge_channel, 0, hclk_copy);
  end;
  undefine read_held;
  set_register(0);
  for t : Tag do
    if applied[t] != 0 then
      erased[t] := true;
    end;
  end;
end;

-- core reset

rule "rst_n falls"
  !core_reset & !resets_stopped
==>
begin
  core_reset := true;
  if !hclk_copy then
    hclk_copy := true;
    hclk_taken := false;
  end;
  if !clk_copy then
    clk_copy := true;
    clk_taken := false;
  end;
end;

-- rst_n is held low for at least two hclk cycles, so both halves have taken
-- the reset before either copy can release
rule "rst_n rises"
  core_reset & hclk_taken & clk_taken
==>
begin
  core_reset := false;
end;

rule "hclk copy of the core reset releases"
  hclk_copy & !core_reset & hclk_taken
==>
begin
  hclk_copy := false;
  restart(acknowledge_channel, acknowledge_toggle);
end;

rule "clk copy of the core reset releases"
  clk_copy & !core_reset & clk_taken
==>
begin
  clk_copy := false;
  restart(request_channel, request_toggle);
end;

-- after this step every reset is over, so a transfer must complete unaided
rule "no more resets"
  !resets_stopped
==>
begin
  resets_stopped := true;
end;

invariant "toggles in step"
  (!hclk_copy & !clk_copy & request_channel.count = 0 & acknowledge_channel.count = 0
   & request_synced = request_seen & acknowledge_synced = acknowledge_seen)
  ->
  (request_seen = request_toggle & acknowledge_seen = acknowledge_toggle
   & ((access = A_IDLE) = (acknowledge_toggle = request_seen)));

invariant "slave waits only on its own access"
  slave = S_WAIT -> request_toggle != acknowledge_seen;

liveness "the transfer on the bus completes"
  master = M_IDLE;
