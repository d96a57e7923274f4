// ============================================================================
// pfm_counters.sv : active and held error counter sets
// ============================================================================

module pfm_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init_active,
  input  logic [8:0]  init_address,

  input  logic        flush_valid,
  input  logic [5:0]  flush_channel,
  input  logic [5:0]  flush_acc0,
  input  logic [3:0]  flush_acc1,
  input  logic [1:0]  flush_acc2,
  input  logic [1:0]  flush_acc3,
  output logic        flush_ready,

  input  logic        strobe,

  input  logic        read_valid,
  input  logic [5:0]  read_channel,
  input  logic [1:0]  read_index,
  output logic        read_done,
  output logic [15:0] read_data,

  input  logic        scan_en
);

  localparam int COUNT_BITS = pfm_pkg::COUNT_BITS;

  // The flush sum runs from the read-data register to the macro input. The
  // low bits add at the increment's width, and their carry selects the upper
  // bits already incremented or saturated.
  function automatic logic [COUNT_BITS-1:0] saturate_add(
    input logic [COUNT_BITS-1:0] count,
    input logic [5:0]            increment
  );
    logic [6:0]            low;
    logic [COUNT_BITS-7:0] high_next;
    low       = {1'b0, count[5:0]} + {1'b0, increment};
    high_next = count[COUNT_BITS-1:6] + 1'b1;
    if (!low[6]) begin
      return {count[COUNT_BITS-1:6], low[5:0]};
    end else if (&count[COUNT_BITS-1:6]) begin
      return {COUNT_BITS{1'b1}};
    end else begin
      return {high_next, low[5:0]};
    end
  endfunction

  logic        active_sel;
  logic [63:0] stale_set0;
  logic [63:0] stale_set1;
  logic [63:0] active_stale;
  logic [63:0] held_stale;
  logic [63:0] set0_rdata;
  logic [63:0] set1_rdata;

  assign active_stale = active_sel ? stale_set1 : stale_set0;
  assign held_stale   = active_sel ? stale_set0 : stale_set1;

  // ----------------------------------------------------------------- flush read stage
  logic       flush_read;
  logic       flush_read_clk;
  logic [5:0] flush_read_channel;
  logic [5:0] flush_read_acc0;
  logic [3:0] flush_read_acc1;
  logic [1:0] flush_read_acc2;
  logic [1:0] flush_read_acc3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_read <= 1'b0;
    end else begin
      flush_read <= flush_valid;
    end
  end

  pfm_clock_gate u_flush_read_gate (
    .clk       (clk),
    .enable    (flush_valid),
    .scan_en   (scan_en),
    .gated_clk (flush_read_clk)
  );

  always_ff @(posedge flush_read_clk) begin
    flush_read_channel <= flush_channel;
    flush_read_acc0    <= flush_acc0;
    flush_read_acc1    <= flush_acc1;
    flush_read_acc2    <= flush_acc2;
    flush_read_acc3    <= flush_acc3;
  end


  // ----------------------------------------------------------------- flush hold stage
  // The read data of the active set is registered before the sum, so neither
  // the macro's clock-to-output nor the wires along its pin edge meet the
  // adders in one cycle. The port is busy in the two cycles after an
  // accepted flush: the read and this stage.
  logic       flush_hold;
  logic       flush_hold_clk;
  logic [5:0] hold_channel;
  logic [5:0] hold_acc0;
  logic [3:0] hold_acc1;
  logic [1:0] hold_acc2;
  logic [1:0] hold_acc3;
  logic [1:0] hold_from;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_hold <= 1'b0;
    end else begin
      flush_hold <= flush_read;
    end
  end

  assign flush_ready = !flush_read && !flush_hold && !init_active;

  pfm_clock_gate u_flush_hold_gate (
    .clk       (clk),
    .enable    (flush_read),
    .scan_en   (scan_en),
    .gated_clk (flush_hold_clk)
  );

  always_ff @(posedge flush_hold_clk) begin
    hold_channel <= flush_read_channel;
    hold_acc0    <= flush_read_acc0;
    hold_acc1    <= flush_read_acc1;
    hold_acc2    <= flush_read_acc2;
    hold_acc3    <= flush_read_acc3;
  end

  // The data comes from the active set, which is the set read one cycle
  // earlier because no swap is taken at the read or hold edges. It is
  // registered as a one-hot select at the read edge. A stale channel selects
  // neither set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_from <= '0;
    end else begin
      hold_from[0] <= flush_read && !active_sel && !active_stale[flush_read_channel];
      hold_from[1] <= flush_read && active_sel && !active_stale[flush_read_channel];
    end
  end

  // ----------------------------------------------------------------- flush write stage
  logic        flush_write;
  logic        flush_write_clk;
  logic [5:0]  write_channel;
  logic [5:0]  write_acc0;
  logic [3:0]  write_acc1;
  logic [1:0]  write_acc2;
  logic [1:0]  write_acc3;
  logic [63:0] old_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_write <= 1'b0;
    end else begin
      flush_write <= flush_hold;
    end
  end

  pfm_clock_gate u_flush_write_gate (
    .clk       (clk),
    .enable    (flush_hold),
    .scan_en   (scan_en),
    .gated_clk (flush_write_clk)
  );

  always_ff @(posedge flush_write_clk) begin
    write_channel <= hold_channel;
    write_acc0    <= hold_acc0;
    write_acc1    <= hold_acc1;
    write_acc2    <= hold_acc2;
    write_acc3    <= hold_acc3;
    old_word      <= ({64{hold_from[0]}} & set0_rdata) | ({64{hold_from[1]}} & set1_rdata);
  end

  // The write goes to the set that was read, which is still the active set.
  // The sweep writes zero through the same adders with both operands cleared;
  // old_word is forced to zero then, since it holds the last flush's data.
  logic [3:0][5:0] increment;
  logic [63:0]     sum_base;
  logic [63:0]     new_word;

  assign increment = init_active ? '0 : {{4'd0, write_acc3}, {4'd0, write_acc2}, {2'd0, write_acc1}, write_acc0};
  assign sum_base  = init_active ? '0 : old_word;

  always_comb begin
    for (int k = 0; k < 4; k++)
      new_word[16 * k +: 16] = saturate_add(sum_base[16 * k +: 16], increment[k]);
  end

  // ----------------------------------------------------------------- second swap
  logic strobe_last;
  logic swap_deferred;
  logic swap_request;
  logic swap;

  assign swap_request = (strobe && !strobe_last) || swap_deferred;

  // A swap that falls on a flush read or hold edge moves to the next edge
  // that is neither, at most two edges later, because flushes are at least
  // three cycles apart.
  assign swap = swap_request && !flush_read && !flush_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_last   <= 1'b0;
      swap_deferred <= 1'b0;
      active_sel    <= 1'b0;
    end else begin
      strobe_last   <= strobe;
      swap_deferred <= swap_request && (flush_read || flush_hold);
      if (swap) begin
        active_sel <= !active_sel;
      end
    end
  end

  // ----------------------------------------------------------------- stale vectors
  // Both sets start stale, so every channel reads zero until its first flush.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_set0 <= '1;
      stale_set1 <= '1;
    end else begin
      if (swap && active_sel) begin
        stale_set0 <= '1;
      end else if (flush_write && !active_sel) begin
        stale_set0[write_channel] <= 1'b0;
      end

      if (swap && !active_sel) begin
        stale_set1 <= '1;
      end else if (flush_write && active_sel) begin
        stale_set1[write_channel] <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------- held set reads
  // The held set's word is registered beside the macro pins first, and the
  // field is selected from those flops in the next cycle, so the macro's
  // clock-to-output and the select across its 784 um pin edge fall in
  // different cycles.
  logic            read_pending;
  logic            read_capture;
  logic [1:0][3:0] read_select;
  logic [1:0]      read_set;
  logic [3:0]      read_field;
  logic            read_word_clk;
  logic [63:0]     read_word;
  logic            read_data_clk;
  logic [15:0]     read_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_capture <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      read_pending <= read_valid;
      read_capture <= read_pending;
      read_done    <= read_capture;
    end
  end

  // The held set and the field are registered as one select over both sets'
  // fields, none for a stale channel.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int f = 0; f < 4; f++) begin
        read_select[0][f] <= active_sel && !held_stale[read_channel] && read_index == 2'(f);
        read_select[1][f] <= !active_sel && !held_stale[read_channel] && read_index == 2'(f);
      end
    end
  end

  assign read_set[0] = |read_select[0];
  assign read_set[1] = |read_select[1];

  always_comb begin
    for (int f = 0; f < 4; f++)
      read_field[f] = read_select[0][f] | read_select[1][f];
  end

  pfm_clock_gate u_read_word_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_word_clk)
  );

  always_ff @(posedge read_word_clk) begin
    read_word <= ({64{read_set[0]}} & set0_rdata) | ({64{read_set[1]}} & set1_rdata);
  end

  always_comb begin
    read_value = '0;
    for (int f = 0; f < 4; f++)
      read_value = read_value | ({16{read_field[f]}} & read_word[16 * f +: 16]);
  end

  pfm_clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (read_capture),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= read_value;
  end

  // ----------------------------------------------------------------- macro ports
  // The active set serves the flush read and write, the held set the register
  // reads. The sweep clears rows 0 to 255 of both in the first half of init.
  logic       init_clear;
  logic [7:0] flush_address;
  logic [7:0] set0_address;
  logic [7:0] set1_address;
  logic       set0_read;
  logic       set1_read;
  logic       set0_write;
  logic       set1_write;

  assign init_clear    = init_active && !init_address[8];
  assign flush_address = {2'd0, flush_write ? write_channel : flush_read_channel};

  assign set0_read  = !init_active && (active_sel ? read_valid : flush_read);
  assign set1_read  = !init_active && (active_sel ? flush_read : read_valid);
  assign set0_write = init_clear || (flush_write && !active_sel);
  assign set1_write = init_clear || (flush_write && active_sel);

  assign set0_address = init_active ? init_address[7:0] : (active_sel ? {2'd0, read_channel} : flush_address);
  assign set1_address = init_active ? init_address[7:0] : (active_sel ? flush_address : {2'd0, read_channel});

  pfm_sram_1p256x64 u_counter_set0 (
    .clk          (clk),
    .read_enable  (set0_read),
    .write_enable (set0_write),
    .address      (set0_address),
    .write_data   (new_word),
    .write_mask   ('1),
    .read_data    (set0_rdata)
  );

  pfm_sram_1p256x64 u_counter_set1 (
    .clk          (clk),
    .read_enable  (set1_read),
    .write_enable (set1_write),
    .address      (set1_address),
    .write_data   (new_word),
    .write_mask   ('1),
    .read_data    (set1_rdata)
  );

endmodule
