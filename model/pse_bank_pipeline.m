-- ============================================================================
-- pse_bank_pipeline.m : one parity bank, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ROWS   : 2;
  VALUES : 2;

type
  row_t   : 0..ROWS-1;
  value_t : 0..VALUES-1;
  since_t : 0..6;

  kind_t  : enum { DELTA, REBUILD, CLEAR_ROW };
  fault_t : enum { CLEAN, SINGLE, DOUBLE };
  leave_t : enum { NO_LEAVE, LEAVE_LISTED, LEAVE_NOT_LISTED };

  -- One operation as it moves through IS, RD, CR, FX, EN and WR
  op_t : record
    valid      : boolean;
    kind       : kind_t;
    row        : row_t;
    delta      : value_t;
    leave      : leave_t;
    word       : value_t;
    double     : boolean;
    sel_fx     : boolean;
    sel_hold   : boolean;
    suppressed : boolean;
    result     : value_t;
  end;

  memory_word_t : record
    value : value_t;
    fault : fault_t;
  end;

  hold_t : record
    valid : boolean;
    row   : row_t;
    value : value_t;
  end;

var
  stage_is : op_t;
  stage_rd : op_t;
  stage_cr : op_t;
  stage_fx : op_t;
  stage_en : op_t;
  stage_wr : op_t;
  fx_q     : value_t;
  hold_q   : hold_t;
  since    : since_t;
  memory   : array [row_t] of memory_word_t;
  expected : array [row_t] of value_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function empty() : op_t;
var o : op_t;
begin
  undefine o;
  o.valid := false;
  return o;
end;

function busy() : boolean;
begin
  return stage_is.valid | stage_rd.valid | stage_cr.valid
       | stage_fx.valid | stage_en.valid | stage_wr.valid;
end;

-- Start rule: an idle bank starts in any cycle, a busy one only an even
-- number of cycles after its last start.
function start_ready() : boolean;
begin
  return !busy() | since % 2 = 0;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure clock(next_op : op_t);
var is_op : op_t; rd_op : op_t; cr_op : op_t; fx_op : op_t; en_op : op_t; wr_op : op_t;
    base : value_t; fx_old : value_t; hold_old : hold_t;
begin
  -- Every stage sees the registers as they were before this edge.
  if !isundefined(fx_q) then
    fx_old := fx_q;
  end;
  hold_old := hold_q;

  -- WR: write at the end of the cycle
  wr_op := stage_wr;
  if wr_op.valid then
    assert !stage_is.valid "read on a write edge";
    if wr_op.kind = REBUILD then
      assert wr_op.suppressed | wr_op.result = expected[wr_op.row] "rebuild misses an earlier op";
    end;
    if !wr_op.suppressed then
      if wr_op.kind = CLEAR_ROW then
        expected[wr_op.row] := 0;
      elsif wr_op.kind = DELTA then
        expected[wr_op.row] := expected[wr_op.row] ^ wr_op.delta;
      end;
      assert wr_op.result = expected[wr_op.row] "written word differs from the applied deltas";
      memory[wr_op.row].value := wr_op.result;
      memory[wr_op.row].fault := CLEAN;
      hold_q.valid := true;
      hold_q.row := wr_op.row;
      hold_q.value := wr_op.result;
    end;
  end;

  -- EN: leave abort arrives from the member unit
  en_op := stage_en;
  if en_op.valid & en_op.kind = DELTA & en_op.leave = LEAVE_NOT_LISTED then
    en_op.suppressed := true;
  end;

  -- FX: forward select and XOR
  fx_op := stage_fx;
  if fx_op.valid then
    if fx_op.kind = CLEAR_ROW then
      fx_op.result := 0;
      fx_op.suppressed := false;
    else
      if fx_op.sel_fx then
        base := fx_old;
      elsif fx_op.sel_hold then
        base := hold_old.value;
      else
        base := fx_op.word;
      end;
      fx_op.suppressed := fx_op.double & !fx_op.sel_fx & !fx_op.sel_hold;
      if fx_op.kind = DELTA then
        fx_op.result := base ^ fx_op.delta;
      else
        fx_op.result := base;
      end;
    end;
    fx_q := fx_op.result;
  elsif !stage_en.valid then
    undefine fx_q;
  end;

  -- CR: correction and forward select from registered row and valid bits.
  -- The op in EN is one start ahead; its leave abort is known this cycle.
  cr_op := stage_cr;
  if cr_op.valid then
    cr_op.sel_fx := stage_en.valid & stage_en.row = cr_op.row
                    & !stage_en.suppressed & !en_op.suppressed;
    cr_op.sel_hold := !cr_op.sel_fx & hold_old.valid & hold_old.row = cr_op.row;
  end;

  -- RD: word out of the macros, syndromes
  rd_op := stage_rd;

  -- IS: read at the end of the cycle
  is_op := stage_is;
  if is_op.valid then
    is_op.word := memory[is_op.row].value;
    is_op.double := memory[is_op.row].fault = DOUBLE;
  end;

  -- The hold register keeps the last written word even when its op leaves.
  stage_wr := en_op;
  stage_en := fx_op;
  stage_fx := cr_op;
  stage_cr := rd_op;
  stage_rd := is_op;
  stage_is := next_op;

  if next_op.valid then
    since := 1;
  elsif since < 6 then
    since := since + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "swept"
begin
  stage_is := empty();
  stage_rd := empty();
  stage_cr := empty();
  stage_fx := empty();
  stage_en := empty();
  stage_wr := empty();
  undefine fx_q;
  hold_q.valid := false;
  undefine hold_q.row;
  undefine hold_q.value;
  since := 6;
  for r : row_t do
    memory[r].value := 0;
    memory[r].fault := CLEAN;
    expected[r] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Arrivals
-- ----------------------------------------------------------------------------

rule "idle cycle"
  true
==>
begin
  clock(empty());
end;

ruleset r : row_t; d : value_t; l : leave_t do
  rule "start delta"
    start_ready()
  ==>
  var o : op_t;
  begin
    o := empty();
    o.valid := true;
    o.kind := DELTA;
    o.row := r;
    o.delta := d;
    o.leave := l;
    o.suppressed := false;
    clock(o);
  end;
end;

ruleset r : row_t do
  rule "start clear"
    start_ready()
  ==>
  var o : op_t;
  begin
    o := empty();
    o.valid := true;
    o.kind := CLEAR_ROW;
    o.row := r;
    o.suppressed := false;
    clock(o);
  end;

  -- Rebuild starts only on an idle bank.
  rule "start rebuild"
    !busy()
  ==>
  var o : op_t;
  begin
    o := empty();
    o.valid := true;
    o.kind := REBUILD;
    o.row := r;
    o.suppressed := false;
    clock(o);
  end;
end;

-- ----------------------------------------------------------------------------
-- Memory faults between edges
-- ----------------------------------------------------------------------------

ruleset r : row_t do
  rule "single error"
    memory[r].fault = CLEAN
  ==>
  begin
    memory[r].fault := SINGLE;
  end;

  rule "double error"
    memory[r].fault != DOUBLE
  ==>
  begin
    memory[r].fault := DOUBLE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "stored word equals the applied deltas"
  forall r : row_t do
    memory[r].fault = DOUBLE | memory[r].value = expected[r]
  end;

invariant "a double error is never written back"
  !stage_wr.valid | !stage_wr.double | stage_wr.suppressed
  | stage_wr.sel_fx | stage_wr.sel_hold | stage_wr.kind = CLEAR_ROW;
