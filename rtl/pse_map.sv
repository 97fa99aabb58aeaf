// ============================================================================
// pse_map.sv : local slot map with lookup, write and sweep
// ============================================================================

module pse_map (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         init_done,

  // lookup
  output logic         lookup_ready,
  input  logic         lookup_valid,
  input  logic [10:0]  lookup_slot,
  output logic         result_valid,
  output logic [10:0]  result_slot,
  output logic         result_entry_valid,
  output logic         result_lost,
  output logic [2:0]   result_holder,
  output logic [8:0]   result_stripe,
  output logic [15:0]  result_generation,

  // write
  output logic         mapw_ready,
  input  logic         mapw_valid,
  input  logic [10:0]  mapw_slot,
  input  logic         mapw_entry_valid,
  input  logic         mapw_lost,
  input  logic [2:0]   mapw_holder,
  input  logic [8:0]   mapw_stripe,
  input  logic [15:0]  mapw_generation,

  // commands
  input  logic         fail_start,
  input  logic [2:0]   fail_holder,
  input  logic         clear_lost_valid,
  input  logic [10:0]  clear_lost_slot,
  output logic         sweep_busy,
  output logic         lost_marked,

  output logic         ecc_corrected,
  output logic         ecc_uncorrectable,
  input  logic         inject_single,
  input  logic         inject_double,
  output logic         injected
);

  localparam int LOST_BIT = 29;

  // ==========================================================================
  // State
  // ==========================================================================

  logic        init_write;
  logic [10:0] init_slot;

  assign init_write = !init_done;
  logic        lookup_last;

  // read in flight, macro output valid this cycle
  logic        read_lookup;
  logic        read_modify;
  logic        read_clear;
  logic [10:0] read_lookup_slot;
  logic [10:0] read_modify_slot;

  // decoded entry, registered
  logic        decoded_lookup;
  logic        decoded_modify;
  logic        decoded_clear;
  logic [10:0] decoded_slot;
  logic [31:0] decoded_data;
  logic        decoded_double;

  // commands
  logic        sweep_active;
  logic [10:0] sweep_slot;
  logic [7:0]  sweep_mask;
  logic        clear_pending;
  logic [10:0] clear_slot;

  // ==========================================================================
  // Port schedule
  // ==========================================================================

  // A read-modify-write holds off entry writes from its read until its own
  // write cycle, so the write-back never overwrites a newer entry.
  logic        modify_busy;
  logic        modify_mark;
  logic        modify_write;
  logic        lookup_fire;
  logic        mapw_fire;
  logic        modify_read;
  logic [31:0] modify_data;
  logic        port_fixed;
  logic        mapw_open;
  logic        modify_wanted;
  logic        sweep_wanted;

  assign modify_busy  = read_modify || decoded_modify;
  assign modify_write = decoded_modify && modify_mark;

  // lookup_valid and mapw_valid arrive late from the intake, so every term
  // that does not depend on them is formed from registers first.
  assign port_fixed    = init_write || modify_write;
  assign mapw_open     = init_done && !modify_busy;
  assign modify_wanted = mapw_open && (clear_pending || sweep_active);
  assign sweep_wanted  = mapw_open && sweep_active && !clear_pending;

  assign lookup_ready = init_done && !lookup_last && !modify_write;
  assign lookup_fire  = lookup_valid && lookup_ready;
  assign mapw_ready   = mapw_open && !lookup_fire;
  assign mapw_fire    = mapw_valid && mapw_ready;
  assign modify_read  = modify_wanted && !lookup_fire && !mapw_valid;

  // clear-lost zeroes a lost entry, a failed-holder sweep marks it lost
  always_comb begin
    if (decoded_clear) begin
      modify_mark = decoded_double || decoded_data[LOST_BIT];
      modify_data = '0;
    end else begin
      modify_mark = decoded_double || (decoded_data[0] && sweep_mask[decoded_data[3:1]]);
      if (decoded_double) begin
        modify_data = 32'h0000_0000;
      end else begin
        modify_data = {decoded_data[31:1], 1'b0};
      end
      modify_data[LOST_BIT] = 1'b1;
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic        ram_ce;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [31:0] write_data;
  logic [6:0]  write_check;
  logic [38:0] ram_rdata;

  logic [10:0] modify_slot;
  logic [10:0] idle_addr;

  assign modify_slot = clear_pending ? clear_slot : sweep_slot;

  // Port order: sweep of the memory, modify write, lookup, modify read, map
  // write. The fixed cycles and an idle cycle's read are chosen first, and
  // the two requests from the intake select last.
  always_comb begin
    if (init_write) begin
      idle_addr = init_slot;
    end else if (modify_write) begin
      idle_addr = decoded_slot;
    end else if (modify_wanted) begin
      idle_addr = modify_slot;
    end else begin
      idle_addr = mapw_slot;
    end

    if (lookup_fire) begin
      ram_addr = lookup_slot;
    end else if (mapw_valid && !port_fixed) begin
      ram_addr = mapw_slot;
    end else begin
      ram_addr = idle_addr;
    end

    ram_ce = port_fixed || lookup_fire || (mapw_valid ? mapw_open : modify_wanted);
    ram_we = port_fixed || mapw_fire;

    if (init_write) begin
      write_data = '0;
    end else if (modify_write) begin
      write_data = modify_data;
    end else begin
      write_data = {2'b00, mapw_lost, mapw_generation, mapw_stripe, mapw_holder, mapw_entry_valid};
    end
  end

  pse_secded_enc39 u_write_enc (
    .data  (write_data),
    .check (write_check)
  );

  pse_sram_2048x39 u_sram (
    .clk           (clk),
    .ce            (ram_ce),
    .we            (ram_we),
    .addr          (ram_addr),
    .wdata         ({write_check, write_data}),
    .rdata         (ram_rdata),
    .inject_single (inject_single),
    .inject_double (inject_double),
    .injected      (injected)
  );

  // ==========================================================================
  // Read decode
  // ==========================================================================

  logic [6:0]  read_check;
  logic [31:0] read_corrected;
  logic        read_single;
  logic        read_double;
  logic        read_any;

  assign read_any = read_lookup || read_modify;

  pse_secded_enc39 u_read_enc (
    .data  (ram_rdata[31:0]),
    .check (read_check)
  );

  pse_secded_dec39 u_read_dec (
    .data         (ram_rdata[31:0]),
    .syndrome     (ram_rdata[38:32] ^ read_check),
    .corrected    (read_corrected),
    .single_error (read_single),
    .double_error (read_double)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup       <= 1'b0;
      read_modify       <= 1'b0;
      decoded_lookup    <= 1'b0;
      decoded_modify    <= 1'b0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      read_lookup       <= lookup_fire;
      read_modify       <= modify_read;
      decoded_lookup    <= read_lookup;
      decoded_modify    <= read_modify;
      ecc_corrected     <= read_any && read_single;
      ecc_uncorrectable <= read_any && read_double;
    end
  end

  // Both slot candidates of a read are registered and chosen by the read
  // kind a cycle later, to keep the late lookup_valid off the slot flops.
  always_ff @(posedge clk) begin
    read_clear       <= clear_pending;
    read_lookup_slot <= lookup_slot;
    read_modify_slot <= clear_pending ? clear_slot : sweep_slot;
    decoded_clear    <= read_clear;
    decoded_slot     <= read_lookup ? read_lookup_slot : read_modify_slot;
  end

  // decoded entry register
  logic decode_clk;

  pse_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (read_any),
    .test_enable (test_mode),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decoded_data   <= read_corrected;
    decoded_double <= read_double;
  end

  // ==========================================================================
  // Lookup result
  // ==========================================================================

  assign result_valid       = decoded_lookup;
  assign result_slot        = decoded_slot;
  assign result_entry_valid = decoded_data[0] && !decoded_double;
  assign result_lost        = decoded_data[LOST_BIT] || decoded_double;
  assign result_holder      = decoded_data[3:1];
  assign result_stripe      = decoded_data[12:4];
  assign result_generation  = decoded_data[28:13];

  // ==========================================================================
  // Initialization, sweep and clear-lost
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_slot     <= '0;
      init_done     <= 1'b0;
      lookup_last   <= 1'b0;
      sweep_active  <= 1'b0;
      sweep_slot    <= '0;
      sweep_mask    <= '0;
      clear_pending <= 1'b0;
      clear_slot    <= '0;
      lost_marked   <= 1'b0;
    end else begin
      lookup_last <= lookup_fire;
      lost_marked <= modify_write && !decoded_clear;

      if (init_write) begin
        init_slot <= init_slot + 11'd1;
        if (init_slot == 11'h7ff) begin
          init_done <= 1'b1;
        end
      end

      // a new failed holder restarts the sweep with the holders still pending
      if (fail_start) begin
        sweep_active <= 1'b1;
        sweep_slot   <= '0;
        if (sweep_active || modify_busy) begin
          sweep_mask <= sweep_mask | (8'd1 << fail_holder);
        end else begin
          sweep_mask <= 8'd1 << fail_holder;
        end
      end else if (sweep_wanted && !lookup_fire && !mapw_valid) begin
        sweep_slot <= sweep_slot + 11'd1;
        if (sweep_slot == 11'h7ff) begin
          sweep_active <= 1'b0;
        end
      end

      if (clear_lost_valid) begin
        clear_pending <= 1'b1;
        clear_slot    <= clear_lost_slot;
      end else if (modify_read) begin
        clear_pending <= 1'b0;
      end
    end
  end

  assign sweep_busy = init_write || sweep_active || clear_pending || modify_busy;

endmodule
