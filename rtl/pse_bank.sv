// ============================================================================
// pse_bank.sv : parity bank update pipeline
// ============================================================================

module pse_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // start
  input  logic         start_valid,
  input  logic [1:0]   start_kind,
  input  logic [7:0]   start_row,
  input  logic [2:0]   start_node,
  input  logic [4:0]   start_tag,
  input  logic         start_leave,
  input  logic [511:0] start_delta,

  // leave check from the membership unit
  input  logic         leave_result_valid,
  input  logic         leave_listed,

  // acknowledgment
  output logic         ack_valid,
  output logic         ack_error,
  output logic [2:0]   ack_node,
  output logic [4:0]   ack_tag,

  // rebuild result
  output logic         rebuild_valid,
  output logic [511:0] rebuild_parity,
  output logic         rebuild_double_error,

  // status
  output logic         init_done,
  output logic         ecc_corrected,
  output logic         ecc_uncorrectable,

  // error injection, one bit per macro (data0..3, check)
  input  logic [4:0]   inject_single,
  input  logic [4:0]   inject_double,
  output logic [4:0]   injected
);

  // Operation kinds
  localparam logic [1:0] KIND_DELTA   = 2'd0;
  localparam logic [1:0] KIND_REBUILD = 2'd1;
  localparam logic [1:0] KIND_CLEAR   = 2'd2;

  // ==========================================================================
  // Start register
  // ==========================================================================

  // peer_rx decides a start a cycle ahead, and the start is registered here
  // so that the path across the die ends on flops and not on the macro
  // address. peer_rx applies the start rule below to its own starts, so a
  // registered start always meets it.
  logic       is_valid;
  logic [1:0] is_kind;
  logic [7:0] is_row;
  logic [2:0] is_node;
  logic [4:0] is_tag;
  logic       is_leave;
  logic       is_clk;
  logic       start_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_valid <= 1'b0;
    end else begin
      is_valid <= start_valid;
    end
  end

  pse_clock_gate u_gate_is (
    .clk         (clk),
    .enable      (start_valid),
    .test_enable (test_mode),
    .gated_clk   (is_clk)
  );

  always_ff @(posedge is_clk) begin
    is_kind  <= start_kind;
    is_row   <= start_row;
    is_node  <= start_node;
    is_tag   <= start_tag;
    is_leave <= start_leave;
  end

  // ==========================================================================
  // Stage valid bits and start rule
  // ==========================================================================

  // Stage registers are named after the stage that reads them (rd_, cr_, fx_,
  // en_, wr_), so rd_valid is high in the cycle after a start.
  logic start_fire;
  logic rd_valid;
  logic cr_valid;
  logic fx_valid;
  logic en_valid;

  assign start_fire = is_valid & start_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      cr_valid <= 1'b0;
      fx_valid <= 1'b0;
      en_valid <= 1'b0;
    end else begin
      rd_valid <= start_fire;
      cr_valid <= rd_valid;
      fx_valid <= cr_valid;
      en_valid <= fx_valid;
    end
  end

  // A start is refused one, three and five cycles after an earlier start, so
  // reads fall on even and writes on odd offsets and never share a clock edge.
  // The rule is registered from the next state of the RD, FX and WR valid
  // bits and of the sweep flag.
  logic init_done_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ready <= 1'b0;
    end else begin
      start_ready <= init_done_next & ~start_fire & ~cr_valid & ~en_valid;
    end
  end

  // ==========================================================================
  // Memory initialization
  // ==========================================================================

  // The count starts four below zero so that the zeros shifted into the
  // pipeline registers reach the write word before the first row is written.
  logic [8:0] init_count;
  logic [8:0] init_count_next;
  logic       init_write;
  logic       init_write_next;

  assign init_write      = ~init_done & ~init_count[8];
  assign init_count_next = init_done ? init_count : init_count + 9'd1;
  assign init_done_next  = init_done | (init_write & (&init_count[7:0]));
  assign init_write_next = ~init_done_next & ~init_count_next[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 9'h1FC;
      init_done  <= 1'b0;
    end else begin
      init_count <= init_count_next;
      init_done  <= init_done_next;
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Each wide stage register is split into four slices, one for each data
  // macro, and a part with the check bits and the operation fields. Every
  // part has its own copies of the gate enables in flops, set from the next
  // state of the stage valid bits, because one enable could not reach all the
  // gate clones across the bank in time. The copies are kept apart from each
  // other in synthesis.
  localparam int PARTS = 5;

  logic             rd_clk;
  logic             wr_write;
  logic             wr_write_next;
  logic [PARTS-1:0] write_copy;
  logic [PARTS-1:0] sweep_copy;

  pse_clock_gate u_gate_rd (
    .clk         (clk),
    .enable      (start_fire),
    .test_enable (test_mode),
    .gated_clk   (rd_clk)
  );

  // ==========================================================================
  // IS: start registers
  // ==========================================================================

  logic [1:0]   rd_kind;
  logic [7:0]   rd_row;
  logic [2:0]   rd_node;
  logic [4:0]   rd_tag;
  logic         rd_leave;

  always_ff @(posedge rd_clk) begin
    rd_kind  <= is_kind;
    rd_row   <= is_row;
    rd_node  <= is_node;
    rd_tag   <= is_tag;
    rd_leave <= is_leave;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Each macro has its own copies of the write and sweep flags. A write-back
  // never falls in the sweep, so the flags select the row directly.
  logic [511:0] read_word;
  logic [63:0]  read_check;
  logic [511:0] wr_word;
  logic [63:0]  wr_check;
  logic [7:0]   wr_row;
  logic [PARTS-1:0] macro_we;
  logic [PARTS-1:0] macro_ce;
  logic [7:0]       macro_row [PARTS];

  for (genvar m = 0; m < PARTS; m++) begin : g_port
    assign macro_we[m]  = write_copy[m] | sweep_copy[m];
    assign macro_ce[m]  = start_fire | macro_we[m];
    assign macro_row[m] = write_copy[m] ? wr_row : (sweep_copy[m] ? init_count[7:0] : is_row);
  end

  pse_sram_256x128 u_data0 (
    .clk           (clk),
    .ce            (macro_ce[0]),
    .we            (macro_we[0]),
    .addr          (macro_row[0]),
    .wdata         (wr_word[127:0]),
    .rdata         (read_word[127:0]),
    .inject_single (inject_single[0]),
    .inject_double (inject_double[0]),
    .injected      (injected[0])
  );

  pse_sram_256x128 u_data1 (
    .clk           (clk),
    .ce            (macro_ce[1]),
    .we            (macro_we[1]),
    .addr          (macro_row[1]),
    .wdata         (wr_word[255:128]),
    .rdata         (read_word[255:128]),
    .inject_single (inject_single[1]),
    .inject_double (inject_double[1]),
    .injected      (injected[1])
  );

  pse_sram_256x128 u_data2 (
    .clk           (clk),
    .ce            (macro_ce[2]),
    .we            (macro_we[2]),
    .addr          (macro_row[2]),
    .wdata         (wr_word[383:256]),
    .rdata         (read_word[383:256]),
    .inject_single (inject_single[2]),
    .inject_double (inject_double[2]),
    .injected      (injected[2])
  );

  pse_sram_256x128 u_data3 (
    .clk           (clk),
    .ce            (macro_ce[3]),
    .we            (macro_we[3]),
    .addr          (macro_row[3]),
    .wdata         (wr_word[511:384]),
    .rdata         (read_word[511:384]),
    .inject_single (inject_single[3]),
    .inject_double (inject_double[3]),
    .injected      (injected[3])
  );

  pse_sram_256x64 u_check (
    .clk           (clk),
    .ce            (macro_ce[4]),
    .we            (macro_we[4]),
    .addr          (macro_row[4]),
    .wdata         (wr_check),
    .rdata         (read_check),
    .inject_single (inject_single[4]),
    .inject_double (inject_double[4]),
    .injected      (injected[4])
  );

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  logic [63:0]  read_code;
  logic [511:0] cr_data;
  logic [63:0]  cr_syndrome;
  logic         delta_keep;
  logic [511:0] fx_delta;
  logic [511:0] corrected_word;
  logic [511:0] fx_base;
  logic [511:0] forward_word;
  logic [511:0] en_word;
  logic [511:0] hold_word;

  // The delta arrives from peer_rx's register in RD, one cycle after the start.
  // REBUILD and CLEAR carry a zero delta. The delta register also loads zero
  // during initialization, which clears the path to the write word.
  assign delta_keep = rd_valid & (rd_kind == KIND_DELTA);

  for (genvar word = 0; word < 8; word++) begin : g_syndrome
    pse_secded_enc72 u_encode (
      .data  (read_word[64*word +: 64]),
      .check (read_code[8*word +: 8])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic         cr_enable;
    logic         delta_enable;
    logic         fx_enable;
    logic         en_enable;
    logic         wr_enable;
    logic         write_enable;
    logic         sweep_enable;
    logic         cr_clk;
    logic         delta_clk;
    logic         fx_clk;
    logic         en_clk;
    logic         wr_clk;
    logic         hold_clk;
    logic [127:0] cr_part;
    logic [15:0]  syndrome_part;
    logic [127:0] delta_part;
    logic [127:0] base_part;
    logic [127:0] en_part;
    logic [127:0] wr_part;
    logic [127:0] hold_part;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cr_enable    <= 1'b0;
        delta_enable <= 1'b1;
        fx_enable    <= 1'b0;
        en_enable    <= 1'b1;
        wr_enable    <= 1'b1;
        write_enable <= 1'b0;
        sweep_enable <= 1'b0;
      end else begin
        cr_enable    <= start_fire;
        delta_enable <= start_fire | ~init_done_next;
        fx_enable    <= rd_valid;
        en_enable    <= cr_valid | ~init_done_next;
        wr_enable    <= fx_valid | ~init_done_next;
        write_enable <= wr_write_next;
        sweep_enable <= init_write_next;
      end
    end

    assign write_copy[k] = write_enable;
    assign sweep_copy[k] = sweep_enable;

    pse_clock_gate u_gate_cr (
      .clk         (clk),
      .enable      (cr_enable),
      .test_enable (test_mode),
      .gated_clk   (cr_clk)
    );

    pse_clock_gate u_gate_delta (
      .clk         (clk),
      .enable      (delta_enable),
      .test_enable (test_mode),
      .gated_clk   (delta_clk)
    );

    pse_clock_gate u_gate_fx (
      .clk         (clk),
      .enable      (fx_enable),
      .test_enable (test_mode),
      .gated_clk   (fx_clk)
    );

    pse_clock_gate u_gate_en (
      .clk         (clk),
      .enable      (en_enable),
      .test_enable (test_mode),
      .gated_clk   (en_clk)
    );

    pse_clock_gate u_gate_wr (
      .clk         (clk),
      .enable      (wr_enable),
      .test_enable (test_mode),
      .gated_clk   (wr_clk)
    );

    pse_clock_gate u_gate_hold (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (test_mode),
      .gated_clk   (hold_clk)
    );

    // RD: stored word and the syndromes of its two 64-bit words
    always_ff @(posedge cr_clk) begin
      cr_part       <= read_word[128*k +: 128];
      syndrome_part <= read_check[16*k +: 16] ^ read_code[16*k +: 16];
    end

    always_ff @(posedge delta_clk) begin
      delta_part <= start_delta[128*k +: 128] & {128{delta_keep}};
    end

    // CR: corrected word
    always_ff @(posedge fx_clk) begin
      base_part <= corrected_word[128*k +: 128];
    end

    // FX: forward select and delta
    always_ff @(posedge en_clk) begin
      en_part <= forward_word[128*k +: 128] ^ fx_delta[128*k +: 128];
    end

    // EN: write word
    always_ff @(posedge wr_clk) begin
      wr_part <= en_word[128*k +: 128];
    end

    // WR: hold register
    always_ff @(posedge hold_clk) begin
      hold_part <= wr_word[128*k +: 128];
    end

    assign cr_data[128*k +: 128]    = cr_part;
    assign cr_syndrome[16*k +: 16]  = syndrome_part;
    assign fx_delta[128*k +: 128]   = delta_part;
    assign fx_base[128*k +: 128]    = base_part;
    assign en_word[128*k +: 128]    = en_part;
    assign wr_word[128*k +: 128]    = wr_part;
    assign hold_word[128*k +: 128]  = hold_part;
  end

  // ==========================================================================
  // Operation fields and check bits
  // ==========================================================================

  logic       cr_fields_enable;
  logic       fx_fields_enable;
  logic       en_fields_enable;
  logic       wr_fields_enable;
  logic       check_write;
  logic       check_sweep;
  logic       cr_fields_clk;
  logic       fx_fields_clk;
  logic       en_fields_clk;
  logic       wr_fields_clk;
  logic       hold_fields_clk;
  logic [1:0] cr_kind;
  logic [7:0] cr_row;
  logic [2:0] cr_node;
  logic [4:0] cr_tag;
  logic       cr_leave;
  logic [1:0] fx_kind;
  logic [7:0] fx_row;
  logic [2:0] fx_node;
  logic [4:0] fx_tag;
  logic       fx_leave;
  logic [1:0] en_kind;
  logic [7:0] en_row;
  logic [2:0] en_node;
  logic [4:0] en_tag;
  logic       en_leave;
  logic [63:0] en_check;
  logic [2:0] wr_node;
  logic [4:0] wr_tag;
  logic [7:0] hold_row;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_fields_enable <= 1'b0;
      fx_fields_enable <= 1'b0;
      en_fields_enable <= 1'b1;
      wr_fields_enable <= 1'b1;
      check_write      <= 1'b0;
      check_sweep      <= 1'b0;
    end else begin
      cr_fields_enable <= start_fire;
      fx_fields_enable <= rd_valid;
      en_fields_enable <= cr_valid | ~init_done_next;
      wr_fields_enable <= fx_valid | ~init_done_next;
      check_write      <= wr_write_next;
      check_sweep      <= init_write_next;
    end
  end

  assign write_copy[4] = check_write;
  assign sweep_copy[4] = check_sweep;

  pse_clock_gate u_gate_cr (
    .clk         (clk),
    .enable      (cr_fields_enable),
    .test_enable (test_mode),
    .gated_clk   (cr_fields_clk)
  );

  pse_clock_gate u_gate_fx (
    .clk         (clk),
    .enable      (fx_fields_enable),
    .test_enable (test_mode),
    .gated_clk   (fx_fields_clk)
  );

  pse_clock_gate u_gate_en (
    .clk         (clk),
    .enable      (en_fields_enable),
    .test_enable (test_mode),
    .gated_clk   (en_fields_clk)
  );

  pse_clock_gate u_gate_wr (
    .clk         (clk),
    .enable      (wr_fields_enable),
    .test_enable (test_mode),
    .gated_clk   (wr_fields_clk)
  );

  pse_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (check_write),
    .test_enable (test_mode),
    .gated_clk   (hold_fields_clk)
  );

  always_ff @(posedge cr_fields_clk) begin
    cr_kind  <= rd_kind;
    cr_row   <= rd_row;
    cr_node  <= rd_node;
    cr_tag   <= rd_tag;
    cr_leave <= rd_leave;
  end

  always_ff @(posedge fx_fields_clk) begin
    fx_kind  <= cr_kind;
    fx_row   <= cr_row;
    fx_node  <= cr_node;
    fx_tag   <= cr_tag;
    fx_leave <= cr_leave;
  end

  always_ff @(posedge en_fields_clk) begin
    en_kind  <= fx_kind;
    en_row   <= fx_row;
    en_node  <= fx_node;
    en_tag   <= fx_tag;
    en_leave <= fx_leave;
  end

  for (genvar word = 0; word < 8; word++) begin : g_encode
    pse_secded_enc72 u_encode (
      .data  (en_word[64*word +: 64]),
      .check (en_check[8*word +: 8])
    );
  end

  always_ff @(posedge wr_fields_clk) begin
    wr_check <= en_check;
    wr_row   <= en_row;
    wr_node  <= en_node;
    wr_tag   <= en_tag;
  end

  always_ff @(posedge hold_fields_clk) begin
    hold_row <= wr_row;
  end

  // ==========================================================================
  // CR: correction and forward select
  // ==========================================================================

  logic [7:0] word_single;
  logic [7:0] word_double;
  logic       en_source;
  logic       fx_match;
  logic       hold_match;
  logic       select_fx;
  logic       select_hold;
  logic       select_memory;
  logic       fx_select_fx;
  logic       fx_select_hold;
  logic       fx_select_memory;
  logic       fx_double;
  logic       en_double;
  logic       leave_abort;
  logic       hold_fresh;

  for (genvar word = 0; word < 8; word++) begin : g_correct
    pse_secded_dec72 u_decode (
      .data         (cr_data[64*word +: 64]),
      .syndrome     (cr_syndrome[8*word +: 8]),
      .corrected    (corrected_word[64*word +: 64]),
      .single_error (word_single[word]),
      .double_error (word_double[word])
    );
  end

  // The operation two starts ahead is in EN and its result in the FX result
  // register. The hold register has the word written in the previous cycle,
  // which is the operation four starts ahead. The younger source wins.
  assign en_source     = en_valid & ~en_double & ~leave_abort;
  assign fx_match      = en_source & (en_row == cr_row);
  assign hold_match    = hold_fresh & (hold_row == cr_row);
  assign select_fx     = cr_valid & (cr_kind != KIND_CLEAR) & fx_match;
  assign select_hold   = cr_valid & (cr_kind != KIND_CLEAR) & ~fx_match & hold_match;
  assign select_memory = cr_valid & (cr_kind != KIND_CLEAR) & ~fx_match & ~hold_match;

  // These flags follow cr_valid, which is reset, so they are zero from the
  // second reset edge on and carry no reset of their own. The reset tree
  // reaches the bank late and is kept off their decode.
  always_ff @(posedge clk) begin
    fx_select_fx      <= select_fx;
    fx_select_hold    <= select_hold;
    fx_select_memory  <= select_memory;
    fx_double         <= select_memory & (|word_double);
    ecc_corrected     <= select_memory & (|word_single);
    ecc_uncorrectable <= select_memory & (|word_double);
    en_double         <= fx_double;
  end

  // ==========================================================================
  // FX: forward select and delta
  // ==========================================================================

  assign forward_word = ({512{fx_select_fx}} & en_word)
                      | ({512{fx_select_hold}} & hold_word)
                      | ({512{fx_select_memory}} & fx_base);

  // ==========================================================================
  // EN: leave result and write flag
  // ==========================================================================

  // The membership unit answers a leave in the cycle that peer_rx's start
  // would have reached EN without the start register, so the answer waits
  // one cycle here.
  logic leave_checked;
  logic leave_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_checked <= 1'b0;
      leave_kept    <= 1'b0;
    end else begin
      leave_checked <= leave_result_valid;
      leave_kept    <= leave_listed;
    end
  end

  assign leave_abort   = en_valid & (en_kind == KIND_DELTA) & en_leave & leave_checked & ~leave_kept;
  assign wr_write_next = en_valid & ~en_double & ~leave_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_write             <= 1'b0;
      ack_error            <= 1'b0;
      rebuild_valid        <= 1'b0;
      rebuild_double_error <= 1'b0;
    end else begin
      wr_write             <= wr_write_next;
      ack_error            <= en_double | leave_abort;
      rebuild_valid        <= en_valid & (en_kind == KIND_REBUILD);
      rebuild_double_error <= en_double;
    end
  end

  // follows en_valid, as the flags above
  always_ff @(posedge clk) begin
    ack_valid <= en_valid & (en_kind == KIND_DELTA);
  end

  // ==========================================================================
  // WR: write-back and hold register
  // ==========================================================================

  assign ack_node       = wr_node;
  assign ack_tag        = wr_tag;
  assign rebuild_parity = wr_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_fresh <= 1'b0;
    end else begin
      hold_fresh <= wr_write;
    end
  end

endmodule
