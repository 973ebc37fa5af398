type
  FaultKind : enum {
    NoFault,
    WalkerIgnoresInterlock,
    TrackerMasksOnce,
    PoisonNotAwaited,
    UngrantedPoisoned,
    PoisonUngated,
    FenceDropsAck
  };

-- any value but NoFault brings back one reviewed fault, and the check must then fail
const
  Fault : NoFault;

const
  AgentCount : 3;
  DeadAgent : 2;
  SetCount : 2;
  EntryCount : 2;
  QueueDepth : 2;
  PoisonDepth : 1;
  RequestBudget : 2;
  -- edges after the accept in which an acknowledge of the domain can still arrive, 32 cycles in the slice
  AckWindow : 2;

type
  Agent : 0..AgentCount-1;
  SetIndex : 0..SetCount-1;
  EntryIndex : 0..EntryCount-1;
  Vector : array [Agent] of boolean;

  State : enum {Invalid, Shared, Exclusive, Modified};
  Kind : enum {ReadShared, ReadUnique, Evict, Walk, Scrub};
  ResponseKind : enum {GrantShared, GrantExclusive, GrantModified, SnoopInvalidate, SnoopDowngrade};
  Port : enum {PortIdle, PortBank, PortTracker};
  ResetPhase : enum {Idle, Accepted, Active, Finished};
  Phase : enum {Free, Allocated, Waiting, Scrubbing};

  Content : record
    state : State;
    sharers : Vector;
  end;

  Flit : record
    kind : Kind;
    agent : Agent;
    set : SetIndex;
  end;

  Op : record
    kind : Kind;
    agent : Agent;
    set : SetIndex;
    entry : EntryIndex;
    data : Content;
  end;

  Response : record
    kind : ResponseKind;
    agent : Agent;
    set : SetIndex;
    entry : EntryIndex;
    vector : Vector;
    ownerModified : boolean;
    owner : Agent;
    poisoned : boolean;
  end;

  Result : record
    op : Op;
    masked : boolean;
    gate : boolean;
    unsent : boolean;
    content : Content;
    write : boolean;
    poison : boolean;
    notice : boolean;
    respond : boolean;
    response : Response;
  end;

  Entry : record
    phase : Phase;
    set : SetIndex;
    agent : Agent;
    grant : ResponseKind;
    waiting : Vector;
    ownerModified : boolean;
    owner : Agent;
    poisoned : boolean;
    owed : boolean;
  end;

var
  Sram : array [SetIndex] of Content;
  Reference : array [SetIndex] of Content;
  Dirty : array [SetIndex] of Agent;

  IngressFlit : Flit;
  IngressStage : Op;
  Queue : record
    count : 0..QueueDepth;
    slot : array [0..QueueDepth-1] of Op;
  end;
  Address : Op;
  ReadRegister : Op;
  UpdateRegister : Result;
  BankOutput : Response;

  Tracker : array [EntryIndex] of Entry;
  PoisonRecords : 0..PoisonDepth;
  BankRecord : SetIndex;
  TrackerRecord : array [SetIndex] of boolean;
  DeadGranted : array [SetIndex] of boolean;
  WrittenBack : array [SetIndex] of boolean;
  ScrubRequest : Op;

  Reset : ResetPhase;
  Settled : boolean;
  Window : 0..AckWindow;
  PoisonGate : boolean;
  WalkerActive : boolean;
  WalkerNext : 0..SetCount;
  Visited : array [SetIndex] of boolean;
  Budget : 0..RequestBudget;
  Rest : boolean;

-- functions

function MaskActive() : boolean;
begin
  return Reset = Active;
end;

function Empty(v : Vector) : boolean;
begin
  return forall a : Agent do !v[a] endforall;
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

-- a modified way with no sharer holds a poison record that may not have left
function Pending(c : Content) : boolean;
begin
  return c.state = Modified & Empty(c.sharers);
end;

function Unsent(s : SetIndex) : boolean;
begin
  return (PoisonRecords > 0 & BankRecord = s) | TrackerRecord[s];
end;

procedure ClearContent(var c : Content);
begin
  undefine c;
  c.state := Invalid;
end;

procedure Only(var c : Content; state : State; a : Agent);
begin
  c.state := state;
  for b : Agent do
    c.sharers[b] := b = a;
  endfor;
end;

-- dead mask on a set, the step the walker and every lookup share
procedure Mask(var c : Content; gate : boolean; var poison : boolean);
begin
  poison := false;
  if c.state = Modified & c.sharers[DeadAgent] & !gate then
    cover true "dead owner's modified set left while the gate is closed";
  elsif c.state != Invalid & !Pending(c) then
    if c.sharers[DeadAgent] then
      c.sharers[DeadAgent] := false;
      poison := c.state = Modified;
    endif;
    if Empty(c.sharers) & (!poison | Fault = PoisonNotAwaited) then
      ClearContent(c);
    endif;
  endif;
end;

function SetOpen(s : SetIndex) : boolean;
begin
  return exists e : EntryIndex do Tracker[e].phase != Free & Tracker[e].set = s endexists;
end;

-- update function, applied to the read data and to the reference alike
procedure Apply(op : Op; masked : boolean; gate : boolean; unsent : boolean; var c : Content;
                var result : Result);
var
  owner : Agent;
  others : Vector;
  poison : boolean;
begin
  undefine result;
  result.op := op;
  result.masked := masked;
  result.gate := gate;
  result.unsent := unsent;
  result.respond := false;
  result.poison := false;
  result.notice := false;
  poison := false;

  -- every evict but one of a set its agent holds exclusive or modified, judged on the set as read
  if op.kind = Evict then
    result.notice := true;
    if c.state = Exclusive | c.state = Modified then
      result.notice := !c.sharers[op.agent];
    endif;
  endif;

  -- pending test on the way as read, before the mask
  if Pending(c) & !unsent then
    ClearContent(c);
  endif;
  if op.kind = Scrub then
    if (c.state = Modified | c.state = Exclusive) & c.sharers[op.agent] then
      ClearContent(c);
    endif;
  endif;
  -- a dead agent's evict accepted before the mask takes its set out with no record
  if masked & op.kind = Evict & op.agent = DeadAgent then
    if c.state != Invalid & c.sharers[DeadAgent] then
      cover c.state = Modified "evict of the domain on a set it holds modified";
      c.sharers[DeadAgent] := false;
      if Empty(c.sharers) then
        ClearContent(c);
      endif;
    endif;
  endif;
  if masked then
    Mask(c, gate, poison);
    result.poison := poison;
  endif;

  if op.kind = Walk | op.kind = Scrub | (masked & op.agent = DeadAgent) then
    -- walk or scrub, no response

  elsif Pending(c) | (masked & c.state = Modified & c.sharers[DeadAgent]) then
    -- retry of a read, and an evict that changes nothing

  elsif op.kind = Evict then
    cover SetOpen(op.set) "evict executed on an open set";
    if c.state != Invalid then
      if c.sharers[op.agent] then
        c.sharers[op.agent] := false;
        if Empty(c.sharers) then
          ClearContent(c);
        endif;
      endif;
    endif;

  else
    result.respond := true;
    result.response.agent := op.agent;
    result.response.set := op.set;
    result.response.entry := op.entry;
    result.response.poisoned := poison;
    result.response.ownerModified := false;
    switch c.state
    case Invalid:
      if op.kind = ReadUnique then
        Only(c, Modified, op.agent);
        result.response.kind := GrantModified;
      else
        Only(c, Exclusive, op.agent);
        result.response.kind := GrantExclusive;
      endif;

    case Shared:
      if op.kind = ReadUnique then
        others := c.sharers;
        others[op.agent] := false;
        Only(c, Modified, op.agent);
        if Empty(others) then
          result.response.kind := GrantModified;
        else
          result.response.kind := SnoopInvalidate;
          result.response.vector := others;
        endif;
      else
        c.sharers[op.agent] := true;
        result.response.kind := GrantShared;
      endif;

    else
      owner := Owner(c.sharers);
      if owner = op.agent then
        if op.kind = ReadUnique | c.state = Modified then
          c.state := Modified;
          result.response.kind := GrantModified;
        else
          result.response.kind := GrantExclusive;
        endif;
      else
        for a : Agent do
          result.response.vector[a] := a = owner;
        endfor;
        result.response.ownerModified := c.state = Modified;
        if c.state = Modified then
          result.response.owner := owner;
        endif;
        if op.kind = ReadUnique then
          Only(c, Modified, op.agent);
          result.response.kind := SnoopInvalidate;
        else
          c.state := Shared;
          c.sharers[op.agent] := true;
          result.response.kind := SnoopDowngrade;
        endif;
      endif;
    endswitch;
  endif;
end;

function Granting(kind : ResponseKind) : boolean;
begin
  return kind = GrantShared | kind = GrantExclusive | kind = GrantModified;
end;

function Busy(s : SetIndex) : boolean;
begin
  return (!isundefined(ReadRegister.kind) & ReadRegister.set = s)
    | (!isundefined(UpdateRegister.op.kind) & UpdateRegister.op.set = s);
end;

function TrackerFull() : boolean;
begin
  return forall e : EntryIndex do Tracker[e].phase != Free endforall;
end;

procedure FreeEntry(e : EntryIndex);
begin
  undefine Tracker[e];
  Tracker[e].phase := Free;
  Tracker[e].owed := false;
end;

-- grant at a port

procedure Grant(r : Agent; s : SetIndex; kind : ResponseKind);
begin
  assert !Unsent(s) "live grant of a line whose poison record is unsent";
  assert isundefined(Dirty[s]) | Dirty[s] = r "grant before the modified owner's acknowledge";
  if kind = GrantModified & r = DeadAgent then
    DeadGranted[s] := true;
    WrittenBack[s] := false;
  endif;
  if kind = GrantModified & r != DeadAgent then
    Dirty[s] := r;
  endif;
end;

procedure Acknowledged(a : Agent; s : SetIndex);
begin
  if !isundefined(Dirty[s]) then
    if Dirty[s] = a then
      undefine Dirty[s];
    endif;
  endif;
end;

function OwnerDead(e : EntryIndex) : boolean;
begin
  if Tracker[e].ownerModified then
    return Tracker[e].owner = DeadAgent & MaskActive();
  endif;
  return false;
end;

-- a dead modified owner is judged only once every request of the domain has reached the
-- tracker and the acknowledge window has closed, since an evict that crossed the snoop or an
-- acknowledge sent before the accept tells that the owner wrote its data back
procedure MaskEntry(e : EntryIndex);
begin
  Tracker[e].waiting[DeadAgent] := false;
  if Tracker[e].ownerModified & Settled & (Window = 0 | Fault = FenceDropsAck) then
    if Tracker[e].owner = DeadAgent then
      assert DeadGranted[Tracker[e].set] "poison record for a line its agent was never granted";
      assert !WrittenBack[Tracker[e].set] "poison record for a line its agent wrote back";
      Tracker[e].ownerModified := false;
      undefine Tracker[e].owner;
      Tracker[e].poisoned := true;
      undefine Dirty[Tracker[e].set];
      TrackerRecord[Tracker[e].set] := true;
    endif;
  endif;
end;

-- agent 2's acknowledge of a snoop it took before the accept, matched by the modified owner
-- once the mask has cleared the vector
procedure DeadAnswer(e : EntryIndex);
var
  taken : boolean;
begin
  if Tracker[e].owed then
    Tracker[e].owed := false;
    taken := !MaskActive() | Fault != FenceDropsAck;
    if taken then
      Tracker[e].waiting[DeadAgent] := false;
    endif;
    if Tracker[e].ownerModified then
      if Tracker[e].owner = DeadAgent then
        WrittenBack[Tracker[e].set] := true;
        if taken then
          cover MaskActive() & Window = AckWindow - 1
            "dead owner's acknowledge in the first cycle of the mask";
          Acknowledged(DeadAgent, Tracker[e].set);
          Tracker[e].ownerModified := false;
          undefine Tracker[e].owner;
        endif;
      endif;
    endif;
  endif;
end;

-- the notice of an evict clears the modified owner of the entry of that set that snooped the
-- agent, and the reference still holds the set as the evict read it
procedure Notice(a : Agent; s : SetIndex);
begin
  for e : EntryIndex do
    if Tracker[e].phase = Waiting & Tracker[e].set = s then
      if Tracker[e].ownerModified then
        if Tracker[e].owner = a then
          cover MaskActive() & a = DeadAgent "evict of a dead owner that crossed its snoop";
          cover Reference[s].state = Shared & Reference[s].sharers[a]
            "evict of an owner that crossed a downgrade";
          Tracker[e].ownerModified := false;
          undefine Tracker[e].owner;
        endif;
      endif;
    endif;
  endfor;
end;

-- the response leaves the bank, and a snoop hands its vector to the tracker
procedure PortAccepts(response : Response);
var
  e : EntryIndex;
begin
  e := response.entry;
  if Granting(response.kind) then
    if response.agent != DeadAgent | !MaskActive() then
      Grant(response.agent, response.set, response.kind);
      FreeEntry(e);
    elsif Fault = UngrantedPoisoned then
      FreeEntry(e);
    else
      Tracker[e].phase := Scrubbing;
    endif;
  else
    Tracker[e].phase := Waiting;
    Tracker[e].waiting := response.vector;
    Tracker[e].ownerModified := response.ownerModified;
    if response.ownerModified then
      Tracker[e].owner := response.owner;
    endif;
    Tracker[e].poisoned := response.poisoned;
    if response.kind = SnoopInvalidate then
      Tracker[e].grant := GrantModified;
    else
      Tracker[e].grant := GrantShared;
    endif;
    if MaskActive() & Fault != TrackerMasksOnce then
      MaskEntry(e);
    endif;
  endif;
end;

function Same(a : Content; b : Content) : boolean;
begin
  if a.state != b.state then
    return false;
  endif;
  return a.state = Invalid | forall x : Agent do a.sharers[x] = b.sharers[x] endforall;
end;

function Holds(op : Op; kind : Kind) : boolean;
begin
  return !isundefined(op.kind) & op.kind = kind;
end;

function DeadRequest(op : Op) : boolean;
begin
  return !isundefined(op.kind) & op.kind != Walk & op.agent = DeadAgent;
end;

function LiveRequest(op : Op) : boolean;
begin
  if isundefined(op.kind) then
    return true;
  endif;
  return op.kind = Walk | op.kind = Scrub | op.agent != DeadAgent;
end;

-- no read or evict of the domain left in the ingress, the queue or the pipeline, and no snoop
-- for a dead requester on its way to the tracker
function SettledReady() : boolean;
begin
  return (isundefined(IngressFlit.kind) | IngressFlit.agent != DeadAgent)
    & LiveRequest(IngressStage)
    & !(exists j : 0..QueueDepth-1 do j < Queue.count & DeadRequest(Queue.slot[j]) endexists)
    & LiveRequest(Address) & LiveRequest(ReadRegister) & LiveRequest(UpdateRegister.op)
    & (isundefined(BankOutput.kind) | Granting(BankOutput.kind) | BankOutput.agent != DeadAgent);
end;

function DeadEntry() : boolean;
begin
  return exists e : EntryIndex do Tracker[e].phase != Free & Tracker[e].agent = DeadAgent endexists;
end;

-- an entry whose grant may leave
function Granted(e : EntryIndex) : boolean;
begin
  return Tracker[e].phase = Waiting & Empty(Tracker[e].waiting) & !OwnerDead(e)
    & (!TrackerRecord[Tracker[e].set] | Fault = PoisonNotAwaited)
    & (Tracker[e].agent != DeadAgent | !MaskActive() | Fault = UngrantedPoisoned);
end;

function PortUsable(port : Port) : boolean;
begin
  switch port
  case PortTracker:
    return exists e : EntryIndex do Granted(e) endexists;
  case PortBank:
    return !isundefined(BankOutput.kind)
      | (!isundefined(UpdateRegister.op.kind) & UpdateRegister.respond);
  else
    return true;
  endswitch;
end;

-- one clock edge of the bank, its tracker entries and the reset control
procedure Edge(present : boolean; kind : Kind; agent : Agent; set : SetIndex;
               port : Port; ack : 0..AgentCount; acceptReset : boolean; poisonReady : boolean);
var
  portFree : boolean;
  writing : boolean;
  leaves : boolean;
  result : Result;
  picked : boolean;
  s : SetIndex;
  content : Content;
  done : boolean;
  issued : boolean;
begin
  Rest := false;

  -- snoops that agent 2 took before the accept, and may still answer
  if acceptReset then
    for e : EntryIndex do
      Tracker[e].owed := Tracker[e].phase = Waiting & Tracker[e].waiting[DeadAgent];
    endfor;
  endif;

  -- response path and write-back
  portFree := port = PortBank;
  if !isundefined(BankOutput.kind) & portFree then
    PortAccepts(BankOutput);
    undefine BankOutput;
    portFree := false;
  endif;

  writing := false;
  if !isundefined(UpdateRegister.op.kind) then
    leaves := true;
    if UpdateRegister.poison & PoisonRecords = PoisonDepth then
      leaves := false;
    endif;
    if UpdateRegister.respond & !portFree & !isundefined(BankOutput.kind) then
      leaves := false;
    endif;
    -- the tracker takes a snoop's vector from the port, so a notice waits behind a held snoop
    if UpdateRegister.notice & !isundefined(BankOutput.kind) then
      if !Granting(BankOutput.kind) then
        leaves := false;
      endif;
    endif;
    if leaves then
      s := UpdateRegister.op.set;
      if UpdateRegister.poison then
        assert DeadGranted[s] "poison record for a line its agent was never granted";
        assert !WrittenBack[s] "poison record for a line its agent wrote back";
        PoisonRecords := PoisonRecords + 1;
        BankRecord := s;
        undefine Dirty[s];
      endif;
      if UpdateRegister.write then
        Sram[s] := UpdateRegister.content;
        writing := true;
      endif;
      if UpdateRegister.notice then
        Notice(UpdateRegister.op.agent, s);
      endif;

      content := Reference[s];
      Apply(UpdateRegister.op, UpdateRegister.masked, UpdateRegister.gate, UpdateRegister.unsent,
            content, result);
      Reference[s] := content;

      if UpdateRegister.op.kind = Walk then
        Visited[s] := true;
      endif;
      if UpdateRegister.op.kind = ReadShared | UpdateRegister.op.kind = ReadUnique then
        if !UpdateRegister.respond then
          FreeEntry(UpdateRegister.op.entry);
        endif;
      endif;
      if UpdateRegister.op.kind = Scrub then
        FreeEntry(UpdateRegister.op.entry);
      endif;
      if UpdateRegister.respond then
        if portFree then
          PortAccepts(UpdateRegister.response);
        else
          BankOutput := UpdateRegister.response;
        endif;
      endif;
      undefine UpdateRegister;
    endif;
  endif;

  -- update stage
  if isundefined(UpdateRegister.op.kind) & !isundefined(ReadRegister.kind) then
    content := ReadRegister.data;
    Apply(ReadRegister, MaskActive(), PoisonGate, Unsent(ReadRegister.set), content, result);
    result.content := content;
    result.write := !Same(content, ReadRegister.data);
    UpdateRegister := result;
    undefine ReadRegister;
  endif;

  -- sram read data
  if isundefined(ReadRegister.kind) & !isundefined(Address.kind) then
    ReadRegister := Address;
    undefine Address;
  endif;

  -- arbitration: write-back, then live, then the tracker's scrub, then walker
  if isundefined(Address.kind) & !writing then
    picked := false;
    if Queue.count > 0 then
      if !Busy(Queue.slot[0].set) then
        Address := Queue.slot[0];
        Address.data := Sram[Address.set];
        for j := 0 to QueueDepth-1 do
          if j < QueueDepth-1 then
            Queue.slot[j] := Queue.slot[j+1];
          endif;
        endfor;
        undefine Queue.slot[QueueDepth-1];
        Queue.count := Queue.count - 1;
        picked := true;
      endif;
    endif;
    if !picked & !isundefined(ScrubRequest.kind) then
      if !Busy(ScrubRequest.set) then
        Address := ScrubRequest;
        Address.data := Sram[Address.set];
        undefine ScrubRequest;
        picked := true;
      endif;
    endif;
    if !picked & WalkerActive & PoisonGate & WalkerNext < SetCount then
      if (!Busy(WalkerNext) | Fault = WalkerIgnoresInterlock)
         & (!SetOpen(WalkerNext) | Fault = UngrantedPoisoned) then
        undefine Address;
        Address.kind := Walk;
        Address.set := WalkerNext;
        Address.data := Sram[WalkerNext];
        WalkerNext := WalkerNext + 1;
      endif;
    endif;
  endif;

  -- bank queue
  if !isundefined(IngressStage.kind) & Queue.count < QueueDepth then
    Queue.slot[Queue.count] := IngressStage;
    Queue.count := Queue.count + 1;
    undefine IngressStage;
  endif;

  -- ingress stage: fence, tracker search and allocate
  if !isundefined(IngressFlit.kind) & isundefined(IngressStage.kind) then
    if MaskActive() & IngressFlit.agent = DeadAgent then
      undefine IngressFlit;
    elsif IngressFlit.kind = Evict then
      if !isundefined(Dirty[IngressFlit.set]) then
        if Dirty[IngressFlit.set] = IngressFlit.agent then
          undefine Dirty[IngressFlit.set];
        endif;
      endif;
      undefine IngressStage;
      IngressStage.kind := Evict;
      IngressStage.agent := IngressFlit.agent;
      IngressStage.set := IngressFlit.set;
      undefine IngressFlit;
    elsif SetOpen(IngressFlit.set) | TrackerFull() then
      undefine IngressFlit;
    else
      issued := false;
      for e : EntryIndex do
        if !issued & Tracker[e].phase = Free then
          Tracker[e].phase := Allocated;
          Tracker[e].set := IngressFlit.set;
          Tracker[e].agent := IngressFlit.agent;
          undefine IngressStage;
          IngressStage.kind := IngressFlit.kind;
          IngressStage.agent := IngressFlit.agent;
          IngressStage.set := IngressFlit.set;
          IngressStage.entry := e;
          issued := true;
        endif;
      endfor;
      undefine IngressFlit;
    endif;
  endif;

  -- request port
  if present then
    IngressFlit.kind := kind;
    IngressFlit.agent := agent;
    IngressFlit.set := set;
    Budget := Budget - 1;
  endif;

  -- tracker: acknowledges, dead mask, grants
  if ack > 0 then
    for e : EntryIndex do
      if Tracker[e].phase = Waiting then
        if ack-1 = DeadAgent & (Reset = Accepted | Reset = Active) then
          DeadAnswer(e);
        elsif Tracker[e].waiting[ack-1] then
          Tracker[e].waiting[ack-1] := false;
          Acknowledged(ack-1, Tracker[e].set);
          if Tracker[e].ownerModified then
            if Tracker[e].owner = ack-1 then
              Tracker[e].ownerModified := false;
              undefine Tracker[e].owner;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endif;
  if MaskActive() & Fault != TrackerMasksOnce then
    for e : EntryIndex do
      if Tracker[e].phase = Waiting then
        MaskEntry(e);
      endif;
    endfor;
  endif;
  if port = PortTracker then
    done := false;
    for e : EntryIndex do
      if !done & Granted(e) then
        if Tracker[e].agent != DeadAgent | !MaskActive() then
          Grant(Tracker[e].agent, Tracker[e].set, Tracker[e].grant);
        endif;
        FreeEntry(e);
        done := true;
      endif;
    endfor;
  endif;

  -- entry of a dead requester that was never granted, held for the scrub of its line
  if MaskActive() & Fault != UngrantedPoisoned then
    for e : EntryIndex do
      if Tracker[e].phase = Waiting & Empty(Tracker[e].waiting) & Tracker[e].agent = DeadAgent
         & !TrackerRecord[Tracker[e].set] then
        Tracker[e].phase := Scrubbing;
      endif;
    endfor;
  endif;
  issued := false;
  for e : EntryIndex do
    if !issued & Tracker[e].phase = Scrubbing & isundefined(ScrubRequest.kind) then
      ScrubRequest.kind := Scrub;
      ScrubRequest.agent := Tracker[e].agent;
      ScrubRequest.set := Tracker[e].set;
      ScrubRequest.entry := e;
      Tracker[e].phase := Allocated;
      issued := true;
    endif;
  endfor;

  -- poison port
  if poisonReady then
    if PoisonRecords > 0 then
      PoisonRecords := PoisonRecords - 1;
      undefine BankRecord;
    else
      done := false;
      for t : SetIndex do
        if !done & TrackerRecord[t] then
          TrackerRecord[t] := false;
          done := true;
        endif;
      endfor;
    endif;
  endif;

  -- acknowledge window
  if Window > 0 then
    Window := Window - 1;
    if Window = 0 then
      for e : EntryIndex do
        Tracker[e].owed := false;
      endfor;
    endif;
  endif;

  -- reset controller and mask copies
  if Reset = Accepted then
    Reset := Active;
    WalkerActive := true;
    if Fault = TrackerMasksOnce then
      for e : EntryIndex do
        if Tracker[e].phase = Waiting then
          MaskEntry(e);
        endif;
      endfor;
    endif;
  endif;
  if acceptReset then
    Reset := Accepted;
    Window := AckWindow;
  endif;

  -- evicts settled, and one edge later the poison gate
  if Reset = Active & !PoisonGate & (Fault = PoisonUngated | (Settled & !DeadEntry())) then
    PoisonGate := true;
  endif;
  if Reset = Active & !Settled & SettledReady() then
    Settled := true;
  endif;

  -- walker done, then drain and done
  if WalkerActive & WalkerNext = SetCount
     & !Holds(Address, Walk) & !Holds(ReadRegister, Walk) & !Holds(UpdateRegister.op, Walk) then
    WalkerActive := false;
    assert forall t : SetIndex do Visited[t] endforall "walker missed a set";
  elsif Reset = Active & !WalkerActive
     & !DeadEntry()
     & !DeadRequest(IngressStage) & !DeadRequest(Address) & !DeadRequest(ReadRegister)
     & !DeadRequest(UpdateRegister.op)
     & !(exists j : 0..QueueDepth-1 do j < Queue.count & DeadRequest(Queue.slot[j]) endexists)
     & (isundefined(BankOutput.kind) | Granting(BankOutput.kind) | !BankOutput.vector[DeadAgent])
     & PoisonRecords = 0 & !(exists t : SetIndex do TrackerRecord[t] endexists) then
    assert forall t : SetIndex do
      Sram[t].state = Invalid | !Sram[t].sharers[DeadAgent]
    endforall "done with a sharer of the domain left";
    assert forall e : EntryIndex do
      Tracker[e].phase != Waiting | !Tracker[e].waiting[DeadAgent]
    endforall "done with an acknowledge of the domain awaited";
    assert forall t : SetIndex do
      isundefined(Dirty[t]) | Dirty[t] != DeadAgent
    endforall "done with lost data not poisoned";
    Reset := Finished;
    Settled := false;
    PoisonGate := false;
  endif;
end;

-- a cycle brings at most one of a request, an acknowledge, the reset request and a poison
-- transfer, and the response port may take one response in any cycle
ruleset port : Port do
  rule "idle cycle"
    PortUsable(port)
  ==>
  begin
    Edge(false, ReadShared, 0, 0, port, 0, false, false);
  end;

  rule "cycle with the reset request"
    PortUsable(port) & Reset = Idle
  ==>
  begin
    Edge(false, ReadShared, 0, 0, port, 0, true, false);
  end;

  rule "cycle with a poison transfer"
    PortUsable(port) & (PoisonRecords > 0 | exists t : SetIndex do TrackerRecord[t] endexists)
  ==>
  begin
    Edge(false, ReadShared, 0, 0, port, 0, false, true);
  end;
end;

-- an agent reads a line it holds modified only after its evict has written the data back
ruleset port : Port; kind : Kind; agent : Agent; set : SetIndex do
  rule "cycle with a request"
    PortUsable(port) & kind != Walk & kind != Scrub & Budget > 0 & isundefined(IngressFlit.kind)
    & (kind = Evict | isundefined(Dirty[set]) | Dirty[set] != agent)
  ==>
  begin
    Edge(true, kind, agent, set, port, 0, false, false);
  end;
end;

ruleset port : Port; agent : Agent do
  rule "cycle with an acknowledge"
    PortUsable(port)
    & exists e : EntryIndex do
        Tracker[e].phase = Waiting
        & ((agent = DeadAgent & Tracker[e].owed)
           | (Tracker[e].waiting[agent] & (agent != DeadAgent | Reset = Idle | Reset = Finished)))
      endexists
  ==>
  begin
    Edge(false, ReadShared, 0, 0, port, agent + 1, false, false);
  end;
end;

-- the one state a run may stop in, so that any other end is reported as a deadlock
rule "slice rests"
  Reset = Finished & Budget = 0
  & isundefined(IngressFlit.kind) & isundefined(IngressStage.kind) & Queue.count = 0
  & isundefined(Address.kind) & isundefined(ReadRegister.kind)
  & isundefined(UpdateRegister.op.kind) & isundefined(BankOutput.kind)
  & forall e : EntryIndex do Tracker[e].phase = Free endforall
  & PoisonRecords = 0 & forall t : SetIndex do !TrackerRecord[t] endforall
  & isundefined(ScrubRequest.kind)
==>
begin
  Rest := !Rest;
end;

-- any directory contents at the start
procedure Start(code : 0..13; var c : Content);
var
  bits : 0..7;
begin
  if code = 0 then
    ClearContent(c);
  elsif code <= 7 then
    c.state := Shared;
    bits := code;
    for a : Agent do
      c.sharers[a] := bits % 2 = 1;
      bits := bits / 2;
    endfor;
  elsif code <= 10 then
    Only(c, Exclusive, code - 8);
  else
    Only(c, Modified, code - 11);
  endif;
end;

ruleset first : 0..13; second : 0..13 do
  startstate
  begin
    Start(first, Sram[0]);
    Start(second, Sram[1]);
    for t : SetIndex do
      Reference[t] := Sram[t];
      undefine Dirty[t];
      if Sram[t].state = Modified then
        Dirty[t] := Owner(Sram[t].sharers);
      endif;
      Visited[t] := false;
      TrackerRecord[t] := false;
      DeadGranted[t] := Sram[t].state = Modified & Sram[t].sharers[DeadAgent];
      WrittenBack[t] := false;
    endfor;
    undefine BankRecord;
    undefine ScrubRequest;
    undefine IngressFlit;
    undefine IngressStage;
    undefine Queue;
    Queue.count := 0;
    undefine Address;
    undefine ReadRegister;
    undefine UpdateRegister;
    undefine BankOutput;
    for e : EntryIndex do
      FreeEntry(e);
    endfor;
    PoisonRecords := 0;
    Reset := Idle;
    Settled := false;
    Window := 0;
    PoisonGate := false;
    WalkerActive := false;
    WalkerNext := 0;
    Budget := RequestBudget;
    Rest := false;
  end;
end;

-- properties

invariant "no read of a set between its read and write-back"
  (isundefined(Address.kind) | isundefined(ReadRegister.kind) | Address.set != ReadRegister.set)
  & (isundefined(Address.kind) | isundefined(UpdateRegister.op.kind) | Address.set != UpdateRegister.op.set)
  & (isundefined(ReadRegister.kind) | isundefined(UpdateRegister.op.kind)
     | ReadRegister.set != UpdateRegister.op.set);

invariant "no lost sharer"
  forall t : SetIndex do
    forall a : Agent do
      Reference[t].state = Invalid | !Reference[t].sharers[a]
      | (Sram[t].state != Invalid & Sram[t].sharers[a])
    endforall
  endforall;

invariant "one open transaction per set"
  forall t : SetIndex do
    forall e : EntryIndex do
      forall f : EntryIndex do
        e = f | Tracker[e].phase = Free | Tracker[f].phase = Free
        | Tracker[e].set != t | Tracker[f].set != t
      endforall
    endforall
  endforall;

-- stalls and races the run must reach
cover "walker held by the set interlock"
  WalkerActive & PoisonGate & WalkerNext < SetCount & Busy(WalkerNext);

cover "live request held by the set interlock"
  Queue.count > 0 & Busy(Queue.slot[0].set);

cover "update held by a busy response path"
  !isundefined(UpdateRegister.op.kind) & UpdateRegister.respond & !isundefined(BankOutput.kind);

cover "update held by a full poison buffer"
  !isundefined(UpdateRegister.op.kind) & UpdateRegister.poison & PoisonRecords = PoisonDepth;

cover "snoop to the domain held across the mask"
  Reset = Active & !isundefined(BankOutput.kind) & !Granting(BankOutput.kind)
  & BankOutput.vector[DeadAgent];

cover "request of the domain scrubbed"
  !isundefined(UpdateRegister.op.kind) & UpdateRegister.masked & DeadRequest(UpdateRegister.op)
  & UpdateRegister.op.kind != Evict;

cover "walker poisons a line"
  Holds(UpdateRegister.op, Walk) & UpdateRegister.poison;

cover "tracker poisons a line"
  exists t : SetIndex do TrackerRecord[t] endexists;

cover "dead owner judged only after the domain's evicts"
  !Settled & exists e : EntryIndex do Tracker[e].phase = Waiting & OwnerDead(e) endexists;

cover "dead owner judged only after the acknowledge window"
  Settled & Window > 0 & exists e : EntryIndex do Tracker[e].phase = Waiting & OwnerDead(e) endexists;

cover "read of a poison-pending line"
  !isundefined(UpdateRegister.op.kind)
  & (UpdateRegister.op.kind = ReadShared | UpdateRegister.op.kind = ReadUnique)
  & Pending(UpdateRegister.content) & !UpdateRegister.respond;

cover "grant held for its poison record"
  exists e : EntryIndex do
    Tracker[e].phase = Waiting & Empty(Tracker[e].waiting) & TrackerRecord[Tracker[e].set]
  endexists;

cover "line of a dead requester scrubbed"
  !isundefined(UpdateRegister.op.kind) & UpdateRegister.op.kind = Scrub;

cover "both sets open"
  forall e : EntryIndex do Tracker[e].phase != Free endforall;
