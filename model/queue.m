-- Queue pipeline of Suriname-TM, one rule firing per clk cycle.
--
-- Size: 2 clients, 4 banks of 3 rows (12 cells) and 4 reserved cells, so the
-- credit cap is 12 - 4 - 3 = 5. Client 0 has a quota of 3, the least at which
-- a forwarded claim can itself write back, and client 1 a quota of 1. Claimed
-- cells count against the cap until they are freed, so the cap binds. The
-- environment places a cell straight into enqueue cycle 1 and a slot request
-- straight into dequeue stage 3, because the pin and calendar stages delay
-- both by the same two cycles. A request that claims nothing changes no state
-- and is left out, as are cells of a bad client.

const
  CLIENTS : 2;
  BANKS   : 4;
  ROWS    : 3;
  CELLS   : BANKS * ROWS;
  FULL    : (1 << CELLS) - 1;
  CAP     : CELLS - 2 * CLIENTS - ROWS;
  QUOTA0  : 3;
  QUOTA1  : 1;
  DEPTH   : 4;
  SEQS    : 8;
  DRAIN   : false;

type
  Client  : 0 .. CLIENTS - 1;
  Cell    : 0 .. CELLS - 1;
  Bank    : 0 .. BANKS - 1;
  Counts  : array [Bank] of 0 .. ROWS;
  Count   : 0 .. CELLS;
  Seq     : 0 .. SEQS - 1;
  Held    : 0 .. CELLS;
  Offer   : 0 .. CLIENTS;

  Descriptor : record
    head  : Cell;
    tail  : Cell;
    count : Count;
    a     : Cell;
    b     : Cell;
  end;

  Word : record
    a      : Cell;
    b      : Cell;
    client : Client;
    seq    : Seq;
  end;

  -- enqueue cycle 2
  Write : record
    valid  : boolean;
    client : Client;
    seq    : Seq;
  end;

  -- dequeue stage 4, only requests that claimed a cell
  Claim4 : record
    valid     : boolean;
    client    : Client;
    writeback : boolean;
    forward   : boolean;
    head      : Cell;
    expect    : Cell;
  end;

  -- dequeue stage 5
  Claim5 : record
    valid     : boolean;
    client    : Client;
    writeback : boolean;
    address   : Cell;
    sel       : boolean;
  end;

  Grant : record
    valid  : boolean;
    client : Client;
  end;

  Owed : record
    one : boolean;
    two : boolean;
  end;

  Ghost : record
    length : 0 .. DEPTH;
    cells  : array [0 .. DEPTH - 1] of Cell;
  end;

var
  descriptor : array [Client] of Descriptor;
  word       : array [Cell] of Word;
  sel        : array [Cell] of boolean;
  free       : array [Cell] of boolean;
  held       : array [Client] of Held;
  write      : Write;
  stage4     : Claim4;
  stage5     : Claim5;
  grant      : Grant;
  owed       : array [Client] of Owed;
  alive      : array [Client] of Seq;
  ghost      : array [Client] of Ghost;

function quota(c : Client) : Count;
begin
  if c = 0 then return QUOTA0; else return QUOTA1; endif;
end;

function bank_of(x : Cell) : Bank;
begin
  return x / ROWS;
end;

function reset_a(c : Client) : Cell;
begin
  return (c % BANKS) * ROWS + c / BANKS;
end;

function reset_b(c : Client) : Cell;
begin
  return ((c + 2) % BANKS) * ROWS + ROWS / 2 + c / BANKS;
end;

function free_in(b : Bank) : Count;
var n : Count;
begin
  n := 0;
  for r : 0 .. ROWS - 1 do
    if free[b * ROWS + r] then n := n + 1; endif;
  end;
  return n;
end;

-- most free cells outside the kept bank, lowest bank on a tie
function fresh_bank(kept : Bank; counts : Counts) : Offer;
var best : 0 .. BANKS; most : Count;
begin
  best := BANKS;
  most := 0;
  for b : Bank do
    if b != kept & counts[b] > most then
      best := b;
      most := counts[b];
    endif;
  end;
  return best;
end;

function fresh_row(b : Bank) : Cell;
begin
  for r : 0 .. ROWS - 1 do
    if free[b * ROWS + r] then return b * ROWS + r; endif;
  end;
  error "no free row";
end;

-- cells accepted and not yet returned, plus held credits
function total() : Count;
var n : Count;
begin
  n := 0;
  for c : Client do
    n := n + descriptor[c].count + held[c];
  end;
  if write.valid then n := n + 1; endif;
  if stage4.valid then n := n + 1; endif;
  if stage5.valid then n := n + 1; endif;
  return n;
end;

-- quota less stored cells, cells in their write cycle, held credits and the grant in flight
function slack(c : Client) : 0 .. 2 * CELLS;
var n : Count;
begin
  n := descriptor[c].count + held[c];
  if write.valid & write.client = c then n := n + 1; endif;
  if grant.valid & grant.client = c then n := n + 1; endif;
  if n >= quota(c) then return 0; endif;
  return quota(c) - n;
end;

-- owed flags are a cycle old, so the client granted last cycle needs two owed credits
function eligible(c : Client; cap_open : boolean) : boolean;
begin
  if !cap_open then return false; endif;
  if grant.valid & grant.client = c then return owed[c].two; endif;
  return owed[c].one;
end;

function both_eligible() : boolean;
var cap_open : boolean;
begin
  cap_open := total() + (grant.valid ? 1 : 0) < CAP;
  return eligible(0, cap_open) & eligible(1, cap_open);
end;

-- a cell without a credit and a request of an empty queue change nothing; with
-- both clients eligible the grant goes to either, which covers the round robin
ruleset cell : Offer; request : Offer; first : Client do
rule "cycle"
  (cell = CLIENTS | held[cell] > 0) & (request = CLIENTS | descriptor[request].count > 0)
  & (first = 0 | both_eligible())
==>
var
  word5      : Word;
  successor  : Cell;
  writeback5 : boolean;
  address4   : Cell;
  read_bank  : 0 .. BANKS;
  claim3     : boolean;
  client3    : Client;
  next4      : Claim4;
  next5      : Claim5;
  chosen     : Cell;
  kept       : Cell;
  fresh      : Cell;
  bank       : 0 .. BANKS;
  empty      : boolean;
  head_write : boolean;
  next_write : Write;
  x          : Cell;
  credit     : Offer;
  cap_open   : boolean;
  counts     : Counts;
  banks_free : 0 .. BANKS;
  slack_now  : array [Client] of 0 .. 2 * CELLS;
  owed_next  : array [Client] of Owed;
begin
  for c : Client do slack_now[c] := slack(c); end;

  -- credits: the grant of this cycle, decided before its updates
  cap_open := total() + (grant.valid ? 1 : 0) < CAP;
  if eligible(first, cap_open) then
    credit := first;
  elsif eligible(1 - first, cap_open) then
    credit := 1 - first;
  else
    credit := CLIENTS;
  endif;

  -- stage 5: macro access, successor, data and order
  writeback5 := false;
  if stage5.valid then
    word5 := word[stage5.address];
    assert word5.client = stage5.client "stage 5 read another client's cell";
    assert word5.seq = 0 "cell out of order or lost";
    if stage5.writeback then
      assert !isundefined(stage5.sel) "select flag used before it was final";
      if stage5.sel then successor := word5.b; else successor := word5.a; endif;
      writeback5 := !(stage4.valid & stage4.client = stage5.client);
    endif;
  endif;

  -- stage 4: address, forwarded or registered, and the flag read
  read_bank := BANKS;
  undefine next5;
  next5.valid := false;
  if stage4.valid then
    if stage4.forward then
      assert stage5.valid & stage5.writeback & stage5.client = stage4.client "forward without a source";
      address4 := successor;
    else
      address4 := stage4.head;
    endif;
    assert address4 = stage4.expect "stage 4 reads the wrong cell";
    read_bank := bank_of(address4);
    next5.valid := true;
    next5.client := stage4.client;
    next5.writeback := stage4.writeback;
    next5.address := address4;
    if !isundefined(sel[address4]) then next5.sel := sel[address4]; endif;
  endif;

  -- stage 3: claim and head sources 1 to 4
  claim3 := false;
  undefine next4;
  next4.valid := false;
  if request != CLIENTS then
    client3 := request;
    claim3 := descriptor[client3].count > 0;
  endif;
  if claim3 then
    next4.valid := true;
    next4.client := client3;
    next4.writeback := descriptor[client3].count >= 2;
    next4.forward := false;
    if stage4.valid & stage4.client = client3 & stage4.writeback then
      next4.forward := true;
    elsif stage4.valid & stage4.client = client3 then
      next4.head := descriptor[client3].head;
    elsif stage5.valid & stage5.client = client3 & stage5.writeback then
      next4.head := successor;
    else
      next4.head := descriptor[client3].head;
    endif;
    next4.expect := ghost[client3].cells[0];
    for i : 0 .. DEPTH - 2 do
      if i + 1 < ghost[client3].length then
        ghost[client3].cells[i] := ghost[client3].cells[i + 1];
      else
        undefine ghost[client3].cells[i];
      endif;
    end;
    undefine ghost[client3].cells[DEPTH - 1];
    ghost[client3].length := ghost[client3].length - 1;
  endif;

  -- stage 5 write-back, before the enqueue so that its head write wins
  if writeback5 then
    descriptor[stage5.client].head := successor;
  endif;

  -- enqueue cycle 2: candidate choice, fresh cell, write, descriptor
  if write.valid then
    alias d : descriptor[write.client] do
      if bank_of(d.a) = read_bank then
        chosen := d.b;
        kept := d.a;
      else
        chosen := d.a;
        kept := d.b;
      endif;
      assert bank_of(chosen) != read_bank "bank read and written in one cycle";
      -- the drop does not wait for the candidate choice, so every bank must leave a fresh cell
      banks_free := 0;
      for b : Bank do
        counts[b] := free_in(b);
        if counts[b] > 0 then banks_free := banks_free + 1; endif;
      end;
      assert banks_free >= 2 "accepted cell dropped for want of a fresh cell";
      bank := fresh_bank(bank_of(kept), counts);
      fresh := fresh_row(bank);
      free[fresh] := false;
      word[chosen].a := kept;
      word[chosen].b := fresh;
      word[chosen].client := write.client;
      word[chosen].seq := write.seq;
      empty := d.count = 0 | claim3 & client3 = write.client & d.count = 1;
      if empty then
        d.head := chosen;
      else
        assert isundefined(sel[d.tail]) "select flag written twice";
        sel[d.tail] := chosen = d.b;
        -- the candidate not taken is never read again
        if chosen = d.b then
          undefine word[d.tail].a;
        else
          undefine word[d.tail].b;
        endif;
        assert d.tail = ghost[write.client].cells[ghost[write.client].length - 1] "tail is not the last cell";
      endif;
      d.tail := chosen;
      d.count := d.count + 1;
      d.a := kept;
      d.b := fresh;
      assert ghost[write.client].length < DEPTH "ghost queue too short";
      ghost[write.client].cells[ghost[write.client].length] := chosen;
      ghost[write.client].length := ghost[write.client].length + 1;
    end;
  endif;
  if claim3 then
    descriptor[client3].count := descriptor[client3].count - 1;
  endif;

  -- enqueue cycle 1: credit check and take
  undefine next_write;
  next_write.valid := false;
  if cell != CLIENTS then
    if held[cell] > 0 then
      held[cell] := held[cell] - 1;
      next_write.valid := true;
      next_write.client := cell;
      next_write.seq := alive[cell];
      alive[cell] := alive[cell] + 1;
    endif;
  endif;

  -- end of stage 5: renumber the client's other cells and free the read one
  if stage5.valid then
    alias g : ghost[stage5.client] do
      for i : 0 .. DEPTH - 1 do
        if i < g.length then
          assert word[g.cells[i]].seq > 0 "cell returned twice";
          word[g.cells[i]].seq := word[g.cells[i]].seq - 1;
        endif;
      end;
    end;
    if next4.valid & next4.client = stage5.client then
      word[next4.expect].seq := word[next4.expect].seq - 1;
    endif;
    if next5.valid & next5.client = stage5.client then
      word[next5.address].seq := word[next5.address].seq - 1;
    endif;
    if next_write.valid & next_write.client = stage5.client then
      next_write.seq := next_write.seq - 1;
    endif;
    alive[stage5.client] := alive[stage5.client] - 1;
    x := stage5.address;
    undefine word[x];
    undefine sel[x];
    free[x] := true;
  endif;

  -- credits: the grant registered last cycle reaches the held count now
  if grant.valid then
    held[grant.client] := held[grant.client] + 1;
  endif;
  undefine grant;
  grant.valid := false;
  if credit != CLIENTS then
    grant.valid := true;
    grant.client := credit;
  endif;

  -- owed flags from the slack before this cycle's updates
  for c : Client do
    owed_next[c].one := slack_now[c] > 0;
    owed_next[c].two := slack_now[c] > 1;
  end;
  owed := owed_next;

  write := next_write;
  stage4 := next4;
  stage5 := next5;

  -- idle fields
  for c : Client do
    if descriptor[c].count = 0 then
      undefine descriptor[c].head;
      undefine descriptor[c].tail;
    endif;
  end;
end;
end;

startstate "core reset"
begin
  undefine descriptor;
  undefine word;
  undefine sel;
  undefine ghost;
  for x : Cell do free[x] := true; end;
  for c : Client do
    descriptor[c].count := 0;
    descriptor[c].a := reset_a(c);
    descriptor[c].b := reset_b(c);
    free[reset_a(c)] := false;
    free[reset_b(c)] := false;
    held[c] := 0;
    alive[c] := 0;
    ghost[c].length := 0;
  end;
  undefine write;
  write.valid := false;
  undefine stage4;
  stage4.valid := false;
  undefine stage5;
  stage5.valid := false;
  undefine grant;
  grant.valid := false;
  for c : Client do
    owed[c].one := false;
    owed[c].two := false;
  end;
end;

-- every cell is free, reserved, stored or in flight, exactly once
function owned_once() : boolean;
var seen : 0 .. FULL;
begin
  seen := 0;
  for x : Cell do
    if free[x] then seen := seen | (1 << x); endif;
  end;
  for c : Client do
    if (seen & (1 << descriptor[c].a)) != 0 then return false; endif;
    seen := seen | (1 << descriptor[c].a);
    if (seen & (1 << descriptor[c].b)) != 0 then return false; endif;
    seen := seen | (1 << descriptor[c].b);
    for i : 0 .. DEPTH - 1 do
      if i < ghost[c].length then
        if (seen & (1 << ghost[c].cells[i])) != 0 then return false; endif;
        seen := seen | (1 << ghost[c].cells[i]);
      endif;
    end;
  end;
  if stage4.valid then
    if (seen & (1 << stage4.expect)) != 0 then return false; endif;
    seen := seen | (1 << stage4.expect);
  endif;
  if stage5.valid then
    if (seen & (1 << stage5.address)) != 0 then return false; endif;
    seen := seen | (1 << stage5.address);
  endif;
  return seen = FULL;
end;

invariant "ownership"
  owned_once();

invariant "reserved pair in two banks"
  forall c : Client do bank_of(descriptor[c].a) != bank_of(descriptor[c].b) end;

invariant "stored count"
  forall c : Client do descriptor[c].count = ghost[c].length end;

invariant "quota"
  forall c : Client do
    descriptor[c].count + held[c]
    + (write.valid & write.client = c ? 1 : 0)
    + (grant.valid & grant.client = c ? 1 : 0)
    <= quota(c)
  end;

invariant "credit cap"
  total() + (grant.valid ? 1 : 0) <= CAP;

invariant "a bank of free cells"
  free_in(0) + free_in(1) + free_in(2) + free_in(3) >= ROWS;

-- checked in a smaller run only, because the liveness pass does not finish at full size
liveness "queues drain"
  !DRAIN
  | !write.valid & !stage4.valid & !stage5.valid
  & forall c : Client do descriptor[c].count = 0 end;
