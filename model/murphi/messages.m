type
  FaultKind : enum {
    NoFault,
    VictimRace,
    EarlyClose,
    TrackerWait,
    StaleVector,
    EvictRetried,
    RequestsUnordered,
    SilentUpgrade,
    PoisonNotAwaited,
    UngrantedPoisoned,
    PoisonUngated,
    NoticeIgnored,
    SharedEvictSilent,
    FenceDropsAck,
    AckNotAwaited
  };

-- any value but NoFault brings back one reviewed fault, and the check must then fail
const
  Fault : NoFault;

const
  AgentCount : 3;
  LineCount : 3;
  EntryCount : 2;
  QueueDepth : 1;
  ChannelDepth : 5;
  SnoopSlots : 2;
  ReaderLimit : 2;
  AckBuffer : EntryCount;

type
  Agent : scalarset(AgentCount);
  Line : scalarset(LineCount);
  EntryIndex : scalarset(EntryCount);
  Way : 0..1;
  WaySearch : 0..2;
  Vector : array [Agent] of boolean;

  State : enum {Invalid, Shared, Exclusive, Modified};
  Opcode : enum {ReadShared, ReadUnique, Evict, Ack, AckDirty, OtherAck};
  Message : enum {
    SnoopInvalidate,
    SnoopDowngrade,
    GrantShared,
    GrantExclusive,
    GrantModified,
    RetryRead,
    RetryEvict
  };
  Data : enum {Current, Dirty, Lost, Poisoned};
  Phase : enum {Free, Queued, Held, Waiting, Granted, OtherSet};
  ResetPhase : enum {Idle, Active, Finished};

  Request : record
    opcode : Opcode;
    line : Line;
  end;

  Pending : record
    line : Line;
    unique : boolean;
  end;

  DirectoryWay : record
    state : State;
    line : Line;
    sharers : Vector;
  end;

  -- the snoop fields hold the lookup result while it waits in the bank output stage
  Entry : record
    phase : Phase;
    agent : Agent;
    line : Line;
    unique : boolean;
    grant : Message;
    poisoned : boolean;
    waiting : Vector;
    ownerModified : boolean;
    owner : Agent;
    hasVictim : boolean;
    victim : Line;
    victimWaiting : Vector;
    victimModified : boolean;
    victimOwner : Agent;
    snoop : Message;
    snoopLine : Line;
    snoopVector : Vector;
    poisonLine : Line;
  end;

  QueueSlot : record
    agent : Agent;
    opcode : Opcode;
    line : Line;
    entry : EntryIndex;
  end;

  Snoop : record
    message : Message;
    line : Line;
    vector : Vector;
  end;

  Grant : record
    message : Message;
    line : Line;
    poisoned : boolean;
    entry : EntryIndex;
  end;

var
  Cache : array [Agent] of array [Line] of State;
  Outstanding : array [Agent] of Pending;
  Requests : array [Agent] of record
    count : 0..ChannelDepth;
    slot : array [0..ChannelDepth-1] of Request;
  end;

  Directory : array [Way] of DirectoryWay;
  Tracker : array [EntryIndex] of Entry;
  Queue : record
    count : 0..QueueDepth;
    slot : array [0..QueueDepth-1] of QueueSlot;
  end;
  OutputStage : EntryIndex;

  Snoops : array [0..SnoopSlots-1] of Snoop;
  Grants : array [Agent] of Grant;

  Memory : array [Line] of Data;
  PoisonQueued : array [Line] of boolean;
  GrantedTo : array [Line] of Agent;
  Reset : ResetPhase;
  Dead : Agent;
  Walked : boolean;
  Rest : boolean;

-- domain

function Fenced(a : Agent) : boolean;
begin
  return Reset = Active & !isundefined(Dead) & a = Dead;
end;

function Gone(a : Agent) : boolean;
begin
  return Reset != Idle & !isundefined(Dead) & a = Dead;
end;

-- agents start no request after the reset request, so every run after it must drain
function Traffic() : boolean;
begin
  return Reset = Idle;
end;

function Empty(v : Vector) : boolean;
begin
  return forall a : Agent do !v[a] endforall;
end;

function NamesDead(v : Vector) : boolean;
begin
  return exists a : Agent do v[a] & Fenced(a) endexists;
end;

function Owner(v : Vector) : Agent;
var
  owner : Agent;
begin
  for a : Agent do
    if v[a] then
      owner := a;
    endif;
  endfor;
  return owner;
end;

-- a modified way with no sharer holds a poison record that has not left
function PoisonPending(w : Way) : boolean;
begin
  return Directory[w].state = Modified & Empty(Directory[w].sharers);
end;

-- a pending way, or a dead owner's modified way that a lookup leaves while the gate is closed
function Withheld(w : Way) : boolean;
begin
  return Directory[w].state = Modified
    & (Empty(Directory[w].sharers) | NamesDead(Directory[w].sharers));
end;

function DeadOwner(x : Line) : boolean;
begin
  return exists w : Way do
      Directory[w].state = Modified & Directory[w].line = x
      & exists a : Agent do Gone(a) & Directory[w].sharers[a] endexists
    endexists
    | exists e : EntryIndex do
        (Tracker[e].phase = Held | Tracker[e].phase = Waiting)
        & ((Tracker[e].ownerModified & Tracker[e].line = x & Gone(Tracker[e].owner))
           | (Tracker[e].hasVictim & Tracker[e].victimModified & Tracker[e].victim = x
              & Gone(Tracker[e].victimOwner)))
      endexists;
end;

procedure Release(a : Agent; x : Line);
begin
  if !isundefined(GrantedTo[x]) then
    if GrantedTo[x] = a then
      undefine GrantedTo[x];
    endif;
  endif;
end;

-- request channels

procedure Send(a : Agent; opcode : Opcode; x : Line);
begin
  assert Requests[a].count < ChannelDepth "request channel overflow";
  Requests[a].slot[Requests[a].count].opcode := opcode;
  Requests[a].slot[Requests[a].count].line := x;
  Requests[a].count := Requests[a].count + 1;
end;

function EvictInChannel(a : Agent) : boolean;
begin
  return exists j : 0..ChannelDepth-1 do
    j < Requests[a].count & Requests[a].slot[j].opcode = Evict
  endexists;
end;

procedure TakeRequest(a : Agent; i : 0..ChannelDepth-1);
begin
  for j := 0 to ChannelDepth-2 do
    if j >= i then
      Requests[a].slot[j] := Requests[a].slot[j+1];
    endif;
  endfor;
  undefine Requests[a].slot[ChannelDepth-1];
  Requests[a].count := Requests[a].count - 1;
end;

-- agent response handling

function AcksQueued(a : Agent) : 0..ChannelDepth;
var
  count : 0..ChannelDepth;
begin
  count := 0;
  for j := 0 to ChannelDepth-1 do
    if j < Requests[a].count then
      if Requests[a].slot[j].opcode = Ack | Requests[a].slot[j].opcode = AckDirty then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- only a read sent after the evict can name the line, since the evict needs none outstanding
function ReadSince(a : Agent; x : Line) : boolean;
begin
  return !isundefined(Outstanding[a].line) & Outstanding[a].line = x;
end;

procedure Receive(a : Agent; message : Message; x : Line);
begin
  if message = SnoopInvalidate | message = SnoopDowngrade then
    assert AcksQueued(a) < AckBuffer "acknowledge buffer full";
  endif;

  switch message
  case SnoopInvalidate:
    if Cache[a][x] = Modified then
      Memory[x] := Current;
      Send(a, AckDirty, x);
    else
      Send(a, Ack, x);
    endif;
    Cache[a][x] := Invalid;

  case SnoopDowngrade:
    assert Cache[a][x] != Shared "downgrade of a shared copy";
    if Cache[a][x] = Modified then
      Memory[x] := Current;
      Send(a, AckDirty, x);
    else
      Send(a, Ack, x);
    endif;
    if Cache[a][x] != Invalid then
      Cache[a][x] := Shared;
    endif;

  case GrantShared, GrantExclusive, GrantModified:
    assert !isundefined(Outstanding[a].line) "grant without a read";
    assert Outstanding[a].line = x "grant of another line";
    assert !Outstanding[a].unique | message = GrantModified "read unique granted without write permission";
    switch message
    case GrantShared:
      Cache[a][x] := Shared;
    case GrantExclusive:
      Cache[a][x] := Exclusive;
    else
      Cache[a][x] := Modified;
      Memory[x] := Dirty;
      GrantedTo[x] := a;
    endswitch;
    undefine Outstanding[a];

  case RetryRead:
    assert !isundefined(Outstanding[a].line) "retry without a read";
    assert Outstanding[a].line = x "retry of another line";
    if !Traffic() then
      undefine Outstanding[a];
    elsif Outstanding[a].unique then
      Send(a, ReadUnique, x);
    else
      Send(a, ReadShared, x);
    endif;

  -- sent only with the evict-retry fault
  case RetryEvict:
    if !ReadSince(a, x) then
      Send(a, Evict, x);
    endif;
  endswitch;
end;

-- responses reach each agent in the order the ports accept them
procedure Deliver(a : Agent; message : Message; x : Line);
begin
  if !Gone(a) then
    Receive(a, message, x);
  endif;
end;

-- tracker

procedure FreeEntry(e : EntryIndex);
begin
  undefine Tracker[e];
  Tracker[e].phase := Free;
end;

function Open(e : EntryIndex) : boolean;
begin
  return Tracker[e].phase != Free & Tracker[e].phase != OtherSet;
end;

function OpenEntries() : 0..EntryCount;
var
  count : 0..EntryCount;
begin
  count := 0;
  for e : EntryIndex do
    if Open(e) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function SetBusy(x : Line) : boolean;
begin
  if Fault = VictimRace then
    return exists e : EntryIndex do Open(e) & Tracker[e].line = x endexists;
  endif;
  return OpenEntries() > 0;
end;

function TrackerFull() : boolean;
begin
  return forall e : EntryIndex do Tracker[e].phase != Free endforall;
end;

-- every request of the domain accepted before the mask has been looked up and has reached
-- the tracker
function EvictsSettled() : boolean;
begin
  return Reset = Active
    & !(exists j : 0..QueueDepth-1 do j < Queue.count & Fenced(Queue.slot[j].agent) endexists)
    & (isundefined(OutputStage) | !Fenced(Tracker[OutputStage].agent));
end;

-- integration delivers every acknowledge that the dead agent sent before the accept within the
-- tracker's window, so none is still in its channel when the tracker judges that agent's data
function AcksDelivered() : boolean;
begin
  if Fault = AckNotAwaited | isundefined(Dead) then
    return true;
  endif;
  return AcksQueued(Dead) = 0;
end;

function OwnerDecidable() : boolean;
begin
  return (EvictsSettled() | Fault = NoticeIgnored) & AcksDelivered();
end;

-- lookups and the walker poison a dead owner's way only once no request of the domain can
-- still reach the set and no entry of a dead requester is open
function GateOpen() : boolean;
begin
  if Fault = PoisonUngated then
    return Reset = Active;
  endif;
  return EvictsSettled()
    & !(exists e : EntryIndex do Open(e) & Fenced(Tracker[e].agent) endexists);
end;

-- poison and dead mask

procedure QueuePoison(x : Line; owner : Agent);
begin
  assert !isundefined(GrantedTo[x]) & GrantedTo[x] = owner
    "poison record for a line its agent was never granted";
  assert Memory[x] = Lost "poison record for a line its agent wrote back";
  undefine GrantedTo[x];
  PoisonQueued[x] := true;
end;

function FindWay(x : Line) : WaySearch;
var
  found : WaySearch;
begin
  found := 2;
  for w : Way do
    if Directory[w].state != Invalid then
      if Directory[w].line = x then
        found := w;
      endif;
    endif;
  endfor;
  return found;
end;

procedure InvalidateWay(w : Way);
begin
  undefine Directory[w];
  Directory[w].state := Invalid;
end;

-- a dead modified owner leaves the way poison-pending, with its state and no sharer
procedure MaskSet();
var
  gate : boolean;
begin
  gate := GateOpen();
  for w : Way do
    if Directory[w].state = Modified & NamesDead(Directory[w].sharers) & !gate then
      cover true "dead owner's modified way left while the gate is closed";
    elsif Directory[w].state != Invalid & !PoisonPending(w) then
      for a : Agent do
        if Fenced(a) & Directory[w].sharers[a] then
          Directory[w].sharers[a] := false;
          if Directory[w].state = Modified then
            QueuePoison(Directory[w].line, a);
          endif;
        endif;
      endfor;
      if Empty(Directory[w].sharers) then
        if Directory[w].state != Modified | Fault = PoisonNotAwaited then
          InvalidateWay(w);
        endif;
      endif;
    endif;
  endfor;
end;

-- the requested line of a dead requester that was never granted, with no record
procedure ScrubLine(a : Agent; x : Line);
var
  found : WaySearch;
begin
  found := FindWay(x);
  if found != 2 then
    if (Directory[found].state = Modified | Directory[found].state = Exclusive)
       & Directory[found].sharers[a] then
      InvalidateWay(found);
    endif;
  endif;
end;

function OwnerDead(e : EntryIndex) : boolean;
begin
  if Tracker[e].ownerModified then
    return Fenced(Tracker[e].owner);
  endif;
  return false;
end;

function VictimOwnerDead(e : EntryIndex) : boolean;
begin
  if Tracker[e].hasVictim then
    if Tracker[e].victimModified then
      return Fenced(Tracker[e].victimOwner);
    endif;
  endif;
  return false;
end;

-- a dead modified owner whose data the tracker has not yet judged lost
function Undecided(e : EntryIndex) : boolean;
begin
  return Tracker[e].phase = Waiting & (OwnerDead(e) | VictimOwnerDead(e));
end;

procedure DecideOwner(e : EntryIndex);
begin
  if OwnerDead(e) then
    QueuePoison(Tracker[e].line, Tracker[e].owner);
    if Fault != PoisonNotAwaited then
      Tracker[e].poisonLine := Tracker[e].line;
    endif;
    Tracker[e].poisoned := true;
    Tracker[e].ownerModified := false;
    undefine Tracker[e].owner;
  endif;
  if VictimOwnerDead(e) then
    QueuePoison(Tracker[e].victim, Tracker[e].victimOwner);
    if Fault != PoisonNotAwaited then
      Tracker[e].poisonLine := Tracker[e].victim;
    endif;
    Tracker[e].victimModified := false;
    undefine Tracker[e].victimOwner;
  endif;
end;

procedure MaskEntry(e : EntryIndex);
begin
  for a : Agent do
    if Fenced(a) then
      Tracker[e].waiting[a] := false;
      if Tracker[e].hasVictim then
        Tracker[e].victimWaiting[a] := false;
      endif;
    endif;
  endfor;
  if OwnerDecidable() then
    DecideOwner(e);
  endif;
end;

-- lookup

procedure Install(w : Way; x : Line; state : State; a : Agent);
begin
  Directory[w].state := state;
  Directory[w].line := x;
  for b : Agent do
    Directory[w].sharers[b] := b = a;
  endfor;
end;

procedure LookupRead(e : EntryIndex; var retried : boolean);
var
  r : Agent;
  x : Line;
  found : WaySearch;
  w : Way;
  owner : Agent;
  others : Vector;
begin
  r := Tracker[e].agent;
  x := Tracker[e].line;
  retried := false;
  Tracker[e].poisoned := false;
  Tracker[e].ownerModified := false;
  Tracker[e].hasVictim := false;
  for a : Agent do
    Tracker[e].waiting[a] := false;
  endfor;

  found := FindWay(x);
  if Fault = PoisonNotAwaited & found != 2 then
    if Directory[found].state = Modified then
      Tracker[e].poisoned := Fenced(Owner(Directory[found].sharers));
    endif;
  endif;
  MaskSet();
  found := FindWay(x);

  if found != 2 & Withheld(found) then
    retried := true;
  elsif Withheld(0) & Withheld(1) & found = 2 then
    retried := true;
  elsif found != 2 then
    w := found;
    if Directory[w].state = Shared then
      if Tracker[e].unique then
        others := Directory[w].sharers;
        others[r] := false;
        Install(w, x, Modified, r);
        Tracker[e].grant := GrantModified;
        if !Empty(others) then
          Tracker[e].waiting := others;
          Tracker[e].snoop := SnoopInvalidate;
          Tracker[e].snoopLine := x;
          Tracker[e].snoopVector := others;
        endif;
      else
        Directory[w].sharers[r] := true;
        Tracker[e].grant := GrantShared;
      endif;
    else
      owner := Owner(Directory[w].sharers);
      if owner = r then
        if Tracker[e].unique | Directory[w].state = Modified then
          Directory[w].state := Modified;
          Tracker[e].grant := GrantModified;
        else
          Tracker[e].grant := GrantExclusive;
        endif;
      else
        Tracker[e].waiting[owner] := true;
        Tracker[e].snoopVector := Tracker[e].waiting;
        Tracker[e].snoopLine := x;
        Tracker[e].ownerModified := Directory[w].state = Modified;
        if Tracker[e].ownerModified then
          Tracker[e].owner := owner;
        endif;
        if Tracker[e].unique then
          Install(w, x, Modified, r);
          Tracker[e].snoop := SnoopInvalidate;
          Tracker[e].grant := GrantModified;
        else
          Directory[w].state := Shared;
          Directory[w].sharers[r] := true;
          Tracker[e].snoop := SnoopDowngrade;
          Tracker[e].grant := GrantShared;
        endif;
      endif;
    endif;
  else
    if Directory[0].state = Invalid then
      w := 0;
    elsif Directory[1].state = Invalid then
      w := 1;
    elsif Withheld(0) then
      w := 1;
    elsif Withheld(1) then
      w := 0;
    elsif Directory[0].state = Modified & Directory[1].state != Modified then
      w := 1;
    else
      w := 0;
    endif;

    if Directory[w].state != Invalid then
      Tracker[e].hasVictim := true;
      Tracker[e].victim := Directory[w].line;
      Tracker[e].victimWaiting := Directory[w].sharers;
      Tracker[e].victimModified := Directory[w].state = Modified;
      if Tracker[e].victimModified then
        Tracker[e].victimOwner := Owner(Directory[w].sharers);
      endif;
      Tracker[e].snoop := SnoopInvalidate;
      Tracker[e].snoopLine := Directory[w].line;
      Tracker[e].snoopVector := Directory[w].sharers;
    endif;

    if Tracker[e].unique then
      Install(w, x, Modified, r);
      Tracker[e].grant := GrantModified;
    else
      Install(w, x, Exclusive, r);
      Tracker[e].grant := GrantExclusive;
    endif;
  endif;

  if retried then
    FreeEntry(e);
    Deliver(r, RetryRead, x);
  else
    undefine Tracker[e].unique;
    Tracker[e].phase := Held;
  endif;
end;

-- tracker grant

procedure SendGrant(e : EntryIndex);
var
  a : Agent;
  x : Line;
begin
  if Tracker[e].phase = Waiting & !Undecided(e) then
    if Tracker[e].hasVictim then
      if Empty(Tracker[e].victimWaiting) then
        Tracker[e].hasVictim := false;
        undefine Tracker[e].victim;
        undefine Tracker[e].victimWaiting;
        undefine Tracker[e].victimModified;
        undefine Tracker[e].victimOwner;
      endif;
    endif;
    if Empty(Tracker[e].waiting) & !Tracker[e].hasVictim & isundefined(Tracker[e].poisonLine) then
      a := Tracker[e].agent;
      x := Tracker[e].line;
      if Fenced(a) & Fault != UngrantedPoisoned then
        ScrubLine(a, x);
        FreeEntry(e);
      else
        assert Gone(a) | !PoisonQueued[x] "live grant of a line whose poison record is unsent";
        assert Memory[x] = Current | Memory[x] = Poisoned
          "grant before the modified copy is written back";
        assert !Tracker[e].poisoned | Memory[x] = Poisoned
          "poisoned grant of a line that memory holds good";
        assert isundefined(Grants[a].message) "second grant to one agent";
        if !Tracker[e].ownerModified & !isundefined(Tracker[e].owner) then
          cover Gone(Tracker[e].owner) & !Tracker[e].poisoned & !PoisonQueued[x]
            & Memory[x] = Current "grant after a dead owner's evict crossed its snoop";
        endif;
        Grants[a].message := Tracker[e].grant;
        Grants[a].line := x;
        Grants[a].poisoned := Tracker[e].poisoned;
        if Fault = EarlyClose then
          FreeEntry(e);
        else
          Grants[a].entry := e;
          undefine Tracker[e];
          Tracker[e].phase := Granted;
          Tracker[e].agent := a;
          Tracker[e].line := x;
        endif;
      endif;
    endif;
  endif;
end;

procedure HandOff(e : EntryIndex);
var
  placed : boolean;
begin
  if !isundefined(Tracker[e].snoop) then
    placed := false;
    for s : 0..SnoopSlots-1 do
      if !placed & isundefined(Snoops[s].message) then
        Snoops[s].message := Tracker[e].snoop;
        Snoops[s].line := Tracker[e].snoopLine;
        Snoops[s].vector := Tracker[e].snoopVector;
        placed := true;
      endif;
    endfor;
  endif;
  undefine Tracker[e].snoop;
  undefine Tracker[e].snoopLine;
  undefine Tracker[e].snoopVector;
  Tracker[e].phase := Waiting;
  if Fault != StaleVector then
    MaskEntry(e);
  endif;
  SendGrant(e);
end;

-- evict lookup

-- An evict tells the tracker, behind every lookup before it, unless its agent holds the line
-- exclusive or modified. A downgrade leaves the old owner among the sharers, so an evict that
-- crossed it finds its agent in a shared way.
procedure Notice(a : Agent; x : Line; sharer : boolean);
var
  cleared : boolean;
begin
  if Fault != NoticeIgnored then
    for e : EntryIndex do
      cleared := false;
      if Tracker[e].phase = Held | Tracker[e].phase = Waiting then
        if Tracker[e].ownerModified & Tracker[e].line = x then
          if Tracker[e].owner = a then
            cover sharer "evict of an owner that crossed a downgrade";
            -- the owner stays named, so that the grant can tell that the evict came first
            Tracker[e].ownerModified := false;
            cleared := true;
          endif;
        endif;
        if Tracker[e].hasVictim then
          if Tracker[e].victimModified & Tracker[e].victim = x then
            if Tracker[e].victimOwner = a then
              cover Fenced(a) "evict of a dead victim owner that crossed its snoop";
              Tracker[e].victimModified := false;
              undefine Tracker[e].victimOwner;
              cleared := true;
            endif;
          endif;
        endif;
      endif;
      if cleared then
        Release(a, x);
        SendGrant(e);
      endif;
    endfor;
  endif;
end;

procedure LookupEvict(a : Agent; x : Line);
var
  found : WaySearch;
  held : boolean;
  shared : boolean;
begin
  cover OpenEntries() > 0 "evict executed on an open set";
  MaskSet();
  found := FindWay(x);
  held := false;
  shared := false;
  if found != 2 then
    held := Directory[found].sharers[a];
    shared := Directory[found].state = Shared;
  endif;
  if held then
    Directory[found].sharers[a] := false;
    Release(a, x);
    if Empty(Directory[found].sharers) then
      InvalidateWay(found);
    endif;
  endif;
  if !held | (shared & Fault != SharedEvictSilent) then
    Notice(a, x, held);
  endif;
end;

-- a dead agent's evict accepted before the mask takes its way out with no record
procedure ScrubEvict(a : Agent; x : Line);
var
  found : WaySearch;
  held : boolean;
  shared : boolean;
begin
  found := FindWay(x);
  held := false;
  shared := false;
  if found != 2 then
    held := Directory[found].sharers[a];
    shared := Directory[found].state = Shared;
  endif;
  if held then
    cover Directory[found].state = Modified "evict of the domain on a line it holds modified";
    Directory[found].sharers[a] := false;
    Release(a, x);
    if Empty(Directory[found].sharers) then
      InvalidateWay(found);
    endif;
  endif;
  if !held | (shared & Fault != SharedEvictSilent) then
    Notice(a, x, held);
  endif;
  MaskSet();
end;

-- agents

function Sending(a : Agent) : boolean;
begin
  return exists j : 0..ChannelDepth-1 do
    j < Requests[a].count
    & (Requests[a].slot[j].opcode = Evict
       | Requests[a].slot[j].opcode = ReadShared
       | Requests[a].slot[j].opcode = ReadUnique)
  endexists;
end;

function Readers() : 0..AgentCount;
var
  count : 0..AgentCount;
begin
  count := 0;
  for a : Agent do
    if !isundefined(Outstanding[a].line) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- a read may follow the same agent's evict of that line, else one request at a time
function MaySend(a : Agent; x : Line) : boolean;
begin
  return !Sending(a)
    | (Requests[a].count = 1 & Requests[a].slot[0].opcode = Evict & Requests[a].slot[0].line = x);
end;

ruleset a : Agent; x : Line do

  rule "agent reads shared"
    Traffic() & !Gone(a) & isundefined(Outstanding[a].line) & Readers() < ReaderLimit
    & Cache[a][x] = Invalid & MaySend(a, x)
  ==>
  begin
    Outstanding[a].line := x;
    Outstanding[a].unique := false;
    Send(a, ReadShared, x);
  end;

  rule "agent reads unique"
    Traffic() & !Gone(a) & isundefined(Outstanding[a].line) & Readers() < ReaderLimit
    & Cache[a][x] != Modified & MaySend(a, x)
  ==>
  begin
    Outstanding[a].line := x;
    Outstanding[a].unique := true;
    Send(a, ReadUnique, x);
  end;

  rule "agent evicts"
    Traffic() & !Gone(a) & Cache[a][x] != Invalid
    & !Sending(a)
    & (isundefined(Outstanding[a].line) | Outstanding[a].line != x)
  ==>
  begin
    if Cache[a][x] = Modified then
      Memory[x] := Current;
    endif;
    Cache[a][x] := Invalid;
    Send(a, Evict, x);
  end;

  rule "agent writes an exclusive copy"
    Fault = SilentUpgrade & Traffic() & !Gone(a) & Cache[a][x] = Exclusive
  ==>
  begin
    Cache[a][x] := Modified;
    Memory[x] := Dirty;
  end;

end;

-- a read of another set takes an entry and waits for an acknowledge queued behind a read of
-- this set, which runs only with the tracker-wait fault, because without it a full tracker
-- retries no read that the open set would not retry anyway
ruleset e : EntryIndex; a : Agent do
  rule "read of another set takes an entry"
    Fault = TrackerWait & Traffic() & Tracker[e].phase = Free
    & Requests[a].count = 1
    & (Requests[a].slot[0].opcode = ReadShared | Requests[a].slot[0].opcode = ReadUnique)
  ==>
  begin
    undefine Tracker[e];
    Tracker[e].phase := OtherSet;
    Tracker[e].agent := a;
    Requests[a].slot[Requests[a].count].opcode := OtherAck;
    Requests[a].count := Requests[a].count + 1;
  end;
end;

-- ingress

function IngressWaits(a : Agent; request : Request) : boolean;
begin
  if Fenced(a) then
    return false;
  endif;
  switch request.opcode
  case ReadShared, ReadUnique:
    if SetBusy(request.line) then
      return false;
    endif;
    if TrackerFull() then
      return Fault = TrackerWait;
    endif;
    return Queue.count = QueueDepth;
  case Evict:
    if Fault = EvictRetried & SetBusy(request.line) then
      return false;
    endif;
    return Queue.count = QueueDepth;
  else
    return false;
  endswitch;
end;

procedure Enqueue(a : Agent; opcode : Opcode; x : Line);
begin
  Queue.slot[Queue.count].agent := a;
  Queue.slot[Queue.count].opcode := opcode;
  Queue.slot[Queue.count].line := x;
  Queue.count := Queue.count + 1;
end;

procedure Acknowledge(a : Agent; x : Line);
var
  matched : boolean;
begin
  matched := false;
  for f : EntryIndex do
    if !matched & Tracker[f].phase = Waiting then
      if Tracker[f].line = x & Tracker[f].waiting[a] then
        Tracker[f].waiting[a] := false;
        if Tracker[f].ownerModified then
          if Tracker[f].owner = a then
            Tracker[f].ownerModified := false;
            undefine Tracker[f].owner;
            Release(a, x);
          endif;
        endif;
        matched := true;
      elsif Tracker[f].hasVictim then
        if Tracker[f].victim = x & Tracker[f].victimWaiting[a] then
          Tracker[f].victimWaiting[a] := false;
          if Tracker[f].victimModified then
            if Tracker[f].victimOwner = a then
              Tracker[f].victimModified := false;
              undefine Tracker[f].victimOwner;
              Release(a, x);
            endif;
          endif;
          matched := true;
        endif;
      endif;
      SendGrant(f);
    endif;
  endfor;
  assert matched "acknowledge that matches no entry";
end;

-- The mask has cleared a dead agent from every vector, so its acknowledge is matched by the
-- entry's modified owner alone, and any other is dropped as unmatched.
procedure DeadAcknowledge(a : Agent; x : Line; dirty : boolean);
begin
  for f : EntryIndex do
    if Tracker[f].phase = Waiting then
      if Tracker[f].ownerModified & Tracker[f].line = x then
        if Tracker[f].owner = a then
          cover dirty "dead owner's ack dirty taken after the mask";
          Tracker[f].ownerModified := false;
          undefine Tracker[f].owner;
          Release(a, x);
        endif;
      endif;
      if Tracker[f].hasVictim then
        if Tracker[f].victimModified & Tracker[f].victim = x then
          if Tracker[f].victimOwner = a then
            cover dirty "dead victim owner's ack dirty taken after the mask";
            Tracker[f].victimModified := false;
            undefine Tracker[f].victimOwner;
            Release(a, x);
          endif;
        endif;
      endif;
      SendGrant(f);
    endif;
  endfor;
end;

ruleset a : Agent; i : 0..ChannelDepth-1 do
  rule "ingress accepts a request"
    i < Requests[a].count & (i = 0 | Fault = RequestsUnordered)
    & !IngressWaits(a, Requests[a].slot[i])
  ==>
  var
    request : Request;
    placed : boolean;
  begin
    request := Requests[a].slot[i];
    TakeRequest(a, i);

    -- the fence passes a dead agent's acknowledge and drops every other flit
    if Fenced(a) then
      if (request.opcode = Ack | request.opcode = AckDirty) & Fault != FenceDropsAck then
        DeadAcknowledge(a, request.line, request.opcode = AckDirty);
      endif;
    else
      switch request.opcode
      case Ack, AckDirty:
        Acknowledge(a, request.line);

      case OtherAck:
        placed := false;
        for f : EntryIndex do
          if !placed & Tracker[f].phase = OtherSet & Tracker[f].agent = a then
            FreeEntry(f);
            placed := true;
          endif;
        endfor;
        assert placed "acknowledge of another set without an entry";

      case ReadShared, ReadUnique:
        if SetBusy(request.line) | TrackerFull() then
          Deliver(a, RetryRead, request.line);
        else
          placed := false;
          for e : EntryIndex do
            if !placed & Tracker[e].phase = Free then
              Tracker[e].phase := Queued;
              Tracker[e].agent := a;
              Tracker[e].line := request.line;
              Tracker[e].unique := request.opcode = ReadUnique;
              Enqueue(a, request.opcode, request.line);
              Queue.slot[Queue.count-1].entry := e;
              placed := true;
            endif;
          endfor;
        endif;

      case Evict:
        if Fault = EvictRetried & SetBusy(request.line) then
          Deliver(a, RetryEvict, request.line);
        else
          Enqueue(a, Evict, request.line);
        endif;
      endswitch;
    endif;
  end;
end;

-- bank pipeline

function SnoopSlotFree() : boolean;
begin
  return exists s : 0..SnoopSlots-1 do isundefined(Snoops[s].message) endexists;
end;

procedure TakeQueueHead(var head : QueueSlot);
begin
  head := Queue.slot[0];
  for j := 0 to QueueDepth-1 do
    if j < QueueDepth-1 then
      Queue.slot[j] := Queue.slot[j+1];
    endif;
  endfor;
  undefine Queue.slot[QueueDepth-1];
  Queue.count := Queue.count - 1;
end;

rule "bank looks up the queue head"
  Queue.count > 0
  & (Queue.slot[0].opcode = Evict | Fenced(Queue.slot[0].agent)
     | (isundefined(OutputStage) & SnoopSlotFree()))
==>
var
  head : QueueSlot;
  retried : boolean;
begin
  TakeQueueHead(head);
  if Fenced(head.agent) then
    if head.opcode = Evict then
      ScrubEvict(head.agent, head.line);
    else
      MaskSet();
      FreeEntry(head.entry);
    endif;
  elsif head.opcode = Evict then
    LookupEvict(head.agent, head.line);
  else
    LookupRead(head.entry, retried);
    if !retried then
      HandOff(head.entry);
    endif;
  endif;
end;

-- a held output stage only shows when the dead mask arrives while it is held
rule "bank looks up and its output stage is held"
  Reset = Idle & Queue.count > 0 & Queue.slot[0].opcode != Evict
  & isundefined(OutputStage)
==>
var
  head : QueueSlot;
  retried : boolean;
begin
  TakeQueueHead(head);
  LookupRead(head.entry, retried);
  if !retried then
    OutputStage := head.entry;
  endif;
end;

rule "bank output stage hands off to the tracker"
  !isundefined(OutputStage)
  & (isundefined(Tracker[OutputStage].snoop) | SnoopSlotFree())
==>
var
  e : EntryIndex;
begin
  e := OutputStage;
  undefine OutputStage;
  HandOff(e);
end;

-- response ports

ruleset a : Agent do
  rule "response port accepts a grant"
    !isundefined(Grants[a].message)
  ==>
  var
    grant : Grant;
  begin
    grant := Grants[a];
    undefine Grants[a];
    if Fault != EarlyClose then
      if Fenced(a) & Fault != UngrantedPoisoned then
        ScrubLine(a, grant.line);
      endif;
      FreeEntry(grant.entry);
    endif;
    Deliver(a, grant.message, grant.line);
  end;
end;

ruleset s : 0..SnoopSlots-1 do
  rule "response port accepts a snoop"
    !isundefined(Snoops[s].message)
  ==>
  var
    snoop : Snoop;
  begin
    snoop := Snoops[s];
    for t := 0 to SnoopSlots-2 do
      if t >= s then
        Snoops[t] := Snoops[t+1];
      endif;
    endfor;
    undefine Snoops[SnoopSlots-1];
    for a : Agent do
      if snoop.vector[a] then
        Deliver(a, snoop.message, snoop.line);
      endif;
    endfor;
  end;
end;

ruleset x : Line do
  rule "poison port accepts a record"
    PoisonQueued[x]
  ==>
  begin
    PoisonQueued[x] := false;
    Memory[x] := Poisoned;
    for w : Way do
      if PoisonPending(w) & Directory[w].line = x then
        InvalidateWay(w);
      endif;
    endfor;
    for e : EntryIndex do
      if Tracker[e].phase = Waiting & !isundefined(Tracker[e].poisonLine) then
        if Tracker[e].poisonLine = x then
          undefine Tracker[e].poisonLine;
          SendGrant(e);
        endif;
      endif;
    endfor;
  end;
end;

-- domain reset

ruleset d : Agent do
  -- the domain's evicts have all reached the slice
  rule "reset controller names the domain"
    Reset = Idle & !EvictInChannel(d)
  ==>
  begin
    for x : Line do
      if Cache[d][x] = Modified then
        Memory[x] := Lost;
      endif;
      Cache[d][x] := Invalid;
    endfor;
    undefine Outstanding[d];
    for x : Line do
      if !isundefined(GrantedTo[x]) then
        if GrantedTo[x] != d then
          undefine GrantedTo[x];
        endif;
      endif;
    endfor;
    Reset := Active;
    Dead := d;
    Walked := false;
    for e : EntryIndex do
      if Tracker[e].phase = Waiting then
        MaskEntry(e);
        SendGrant(e);
      endif;
      -- the other set's entry is masked and granted
      if Tracker[e].phase = OtherSet then
        if Tracker[e].agent = d then
          FreeEntry(e);
        endif;
      endif;
    endfor;
  end;
end;

rule "reset controller names a domain with no agent here"
  Reset = Idle
==>
begin
  undefine GrantedTo;
  Reset := Active;
  Walked := false;
end;

ruleset e : EntryIndex do
  rule "tracker decides on a dead modified owner"
    Undecided(e) & OwnerDecidable()
  ==>
  begin
    DecideOwner(e);
    SendGrant(e);
  end;
end;

rule "walker scrubs the set"
  Reset = Active & !Walked & GateOpen()
  & (Fault = UngrantedPoisoned | !exists e : EntryIndex do Open(e) endexists)
==>
begin
  MaskSet();
  Walked := true;
end;

-- the transfer also waits until the fabric has delivered every flit the domain sent
rule "slice reports done"
  Reset = Active & Walked
  & !(exists e : EntryIndex do
        (Open(e) & Fenced(Tracker[e].agent))
        | (Tracker[e].phase = Held & !isundefined(Tracker[e].snoop) & NamesDead(Tracker[e].snoopVector))
      endexists)
  & !(exists j : 0..QueueDepth-1 do j < Queue.count & Fenced(Queue.slot[j].agent) endexists)
  & !(exists x : Line do PoisonQueued[x] endexists)
  & (isundefined(Dead) | Requests[Dead].count = 0)
==>
begin
  assert forall w : Way do
    Directory[w].state = Invalid | !NamesDead(Directory[w].sharers)
  endforall "done with a sharer of the domain left";
  assert forall e : EntryIndex do
    Tracker[e].phase != Waiting
    | (!NamesDead(Tracker[e].waiting) & (!Tracker[e].hasVictim | !NamesDead(Tracker[e].victimWaiting)))
  endforall "done with an acknowledge of the domain awaited";
  assert forall x : Line do Memory[x] != Lost endforall "done with lost data not poisoned";
  Reset := Finished;
  Walked := false;
end;

-- the one state a run may stop in, so that any other end is reported as a deadlock
rule "slice is quiet"
  Reset = Finished & Queue.count = 0
  & forall a : Agent do Requests[a].count = 0 & isundefined(Outstanding[a].line) endforall
  & forall e : EntryIndex do Tracker[e].phase = Free endforall
==>
begin
  Rest := !Rest;
end;

startstate
begin
  for a : Agent do
    for x : Line do
      Cache[a][x] := Invalid;
    endfor;
    undefine Outstanding[a];
    undefine Requests[a];
    Requests[a].count := 0;
    undefine Grants[a];
  endfor;
  for w : Way do
    InvalidateWay(w);
  endfor;
  for e : EntryIndex do
    FreeEntry(e);
  endfor;
  undefine Queue;
  Queue.count := 0;
  undefine OutputStage;
  undefine Snoops;
  for x : Line do
    Memory[x] := Current;
    PoisonQueued[x] := false;
    undefine GrantedTo[x];
  endfor;
  Reset := Idle;
  undefine Dead;
  Walked := false;
  Rest := false;
end;

-- properties

invariant "single writer"
  forall x : Line do
    forall a : Agent do
      (Cache[a][x] = Exclusive | Cache[a][x] = Modified)
      -> forall b : Agent do b = a | Cache[b][x] = Invalid endforall
    endforall
  endforall;

invariant "one open transaction per set"
  OpenEntries() <= 1;

-- a copy is listed in its way or is being invalidated by an open entry
invariant "directory lists every copy"
  forall a : Agent do
    forall x : Line do
      Cache[a][x] = Invalid
      | exists w : Way do
          Directory[w].state != Invalid & Directory[w].line = x & Directory[w].sharers[a]
        endexists
      | exists e : EntryIndex do
          (Tracker[e].phase = Held | Tracker[e].phase = Waiting)
          & ((Tracker[e].line = x & Tracker[e].waiting[a])
             | (Tracker[e].hasVictim & Tracker[e].victim = x & Tracker[e].victimWaiting[a]))
        endexists
    endforall
  endforall;

invariant "no invalidation without poison loses dirty data"
  forall x : Line do
    (Memory[x] = Dirty -> exists a : Agent do Cache[a][x] = Modified endexists)
    & (Memory[x] = Lost -> PoisonQueued[x] | DeadOwner(x))
  endforall;

-- collision cases the run must reach
cover "victim invalidation outstanding"
  exists e : EntryIndex do Tracker[e].phase = Waiting & Tracker[e].hasVictim endexists;

cover "downgrade held at a port"
  exists s : 0..SnoopSlots-1 do
    !isundefined(Snoops[s].message) & Snoops[s].message = SnoopDowngrade
  endexists;

cover "upgrade of a shared copy outstanding"
  exists a : Agent do
    !isundefined(Outstanding[a].line) & Outstanding[a].unique
    & Cache[a][Outstanding[a].line] = Shared
  endexists;

cover "snoop crossing an evict"
  exists a : Agent do exists s : 0..SnoopSlots-1 do
    !isundefined(Snoops[s].message) & Snoops[s].vector[a]
    & exists j : 0..ChannelDepth-1 do
        j < Requests[a].count & Requests[a].slot[j].opcode = Evict
        & Requests[a].slot[j].line = Snoops[s].line
      endexists
  endexists endexists;

cover "grant held while a read waits"
  exists a : Agent do exists b : Agent do
    !isundefined(Grants[a].message) & a != b
    & Requests[b].count > 0 & Requests[b].slot[0].opcode = ReadUnique
  endexists endexists;

cover "modified data lost"
  exists x : Line do Memory[x] = Lost endexists;

cover "poisoned grant at a port"
  exists a : Agent do !isundefined(Grants[a].message) & Grants[a].poisoned endexists;

cover "read of the domain queued at the reset"
  Queue.count > 0 & Fenced(Queue.slot[0].agent);

cover "acknowledge of the domain in flight"
  exists a : Agent do
    Fenced(a) & Requests[a].count > 0
    & (Requests[a].slot[0].opcode = Ack | Requests[a].slot[0].opcode = AckDirty)
  endexists;

cover "lookup held across the mask"
  !isundefined(OutputStage) & Reset = Active
  & !isundefined(Tracker[OutputStage].snoop) & NamesDead(Tracker[OutputStage].snoopVector);

cover "poison-pending way"
  exists w : Way do PoisonPending(w) endexists;

cover "dead owner judged only after the domain's evicts"
  exists e : EntryIndex do Undecided(e) & !EvictsSettled() endexists;

cover "dead owner judged only after the domain's acknowledges"
  exists e : EntryIndex do Undecided(e) & EvictsSettled() & !AcksDelivered() endexists;

cover "grant held for its poison record"
  exists e : EntryIndex do
    Tracker[e].phase = Waiting & Empty(Tracker[e].waiting) & !isundefined(Tracker[e].poisonLine)
  endexists;

cover "line recorded for a dead requester that was never granted"
  exists e : EntryIndex do
    Open(e) & Fenced(Tracker[e].agent)
    & exists w : Way do
        Directory[w].state = Modified & Directory[w].line = Tracker[e].line
        & Directory[w].sharers[Tracker[e].agent]
      endexists
  endexists;

cover "read of a line behind its evict on an open set"
  exists a : Agent do
    Requests[a].count = 2 & Requests[a].slot[0].opcode = Evict
    & Requests[a].slot[1].opcode != Evict & Requests[a].slot[1].line = Requests[a].slot[0].line
    & SetBusy(Requests[a].slot[0].line)
  endexists;
