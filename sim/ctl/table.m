-- Commit protocol of the configuration table: two banks, per-group switch, copy-back.

const
  ROWS:   2;
  GROUPS: 2;
  VALUES: 3;
  COPY:   true;              -- false drops the copy-back, the fault of the second review

type
  row_t:   0 .. ROWS - 1;
  group_t: 0 .. GROUPS - 1;
  bank_t:  0 .. 1;
  value_t: 0 .. VALUES - 1;
  state_t: enum { IDLE, SWITCHING, COPYING };

var
  mem:          array [bank_t] of array [row_t] of value_t;
  state:        state_t;
  bank:         bank_t;                          -- bank the groups are told to use
  copy_row:     row_t;
  bank_s:       bank_t;                          -- bank as est sees it
  ack_bank:     bank_t;
  ack_s:        bank_t;                          -- acknowledge as ctl sees it
  active:       array [group_t] of bank_t;
  in_job:       array [group_t] of boolean;
  pending:      array [group_t] of boolean;
  pending_row:  array [group_t] of row_t;
  job_has_bank: array [group_t] of boolean;
  job_bank:     array [group_t] of bank_t;
  shadow:       array [row_t] of value_t;        -- what software has written
  committed:    array [row_t] of value_t;        -- image of the last commit
  previous:     array [row_t] of value_t;        -- image of the commit before

startstate
begin
  for b: bank_t do
    for r: row_t do
      mem[b][r] := 0;
    end;
  end;
  for r: row_t do
    shadow[r] := 0;
    committed[r] := 0;
    previous[r] := 0;
  end;
  state := IDLE;
  bank := 0;
  undefine copy_row;
  bank_s := 0;
  ack_bank := 0;
  ack_s := 0;
  for g: group_t do
    active[g] := 0;
    in_job[g] := false;
    pending[g] := false;
    undefine pending_row[g];
    job_has_bank[g] := false;
    undefine job_bank[g];
  end;
end;

-- CTL SIDE

ruleset r: row_t; v: value_t do
  rule "table write to the shadow bank"
    state = IDLE
  ==>
  begin
    mem[1 - bank][r] := v;
    shadow[r] := v;
  end;
end;

rule "commit"
  state = IDLE
==>
begin
  previous := committed;
  committed := shadow;
  bank := 1 - bank;
  state := SWITCHING;
end;

rule "copy starts once every group has acknowledged"
  state = SWITCHING & ack_s = bank
==>
begin
  state := COPYING;
  copy_row := 0;
end;

rule "copy step"
  state = COPYING
==>
begin
  if COPY then
    mem[1 - bank][copy_row] := mem[bank][copy_row];
  end;
  if copy_row = ROWS - 1 then
    for r: row_t do
      assert !COPY | mem[0][r] = mem[1][r] "banks differ after the copy";
    end;
    state := IDLE;
    undefine copy_row;
  else
    copy_row := copy_row + 1;
  end;
end;

-- CROSSINGS

rule "bank reaches est"
  bank_s != bank
==>
begin
  bank_s := bank;
end;

rule "acknowledge reaches ctl"
  ack_s != ack_bank
==>
begin
  ack_s := ack_bank;
end;

-- EST SIDE

rule "every group on the bank, acknowledge"
  ack_bank != bank_s & forall g: group_t do active[g] = bank_s end
==>
begin
  ack_bank := bank_s;
end;

ruleset g: group_t do

  rule "group switches at a window boundary"
    !in_job[g] & !pending[g] & active[g] != bank_s
  ==>
  begin
    active[g] := bank_s;
  end;

  rule "job starts"
    !in_job[g]
  ==>
  begin
    in_job[g] := true;
  end;

  ruleset r: row_t do
    rule "row requested"
      in_job[g] & !pending[g]
    ==>
    begin
      pending[g] := true;
      pending_row[g] := r;
    end;
  end;

  rule "row served"
    pending[g]
  ==>
  var value: value_t;
  begin
    value := mem[active[g]][pending_row[g]];
    assert state = SWITCHING | active[g] = bank "a group reads the shadow bank";
    if active[g] = bank then
      assert value = committed[pending_row[g]] "row differs from the last commit";
    else
      assert value = previous[pending_row[g]] "row differs from the commit before";
    end;
    if job_has_bank[g] then
      assert job_bank[g] = active[g] "one job read rows of two banks";
    else
      job_has_bank[g] := true;
      job_bank[g] := active[g];
    end;
    pending[g] := false;
    undefine pending_row[g];
  end;

  rule "job ends"
    in_job[g] & !pending[g]
  ==>
  begin
    in_job[g] := false;
    job_has_bank[g] := false;
    undefine job_bank[g];
  end;

end;
