// ============================================================================
// csr.sv -- register map, sticky errors and register readback
// ============================================================================

module csr
  import bseq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  reg_write,
  input  logic                  reg_read,
  input  logic [15:0]           reg_address,
  input  logic [31:0]           reg_data,
  input  logic [2:0]            reg_count,
  input  logic [4:0]            read_slot,

  input  logic [PARTS-1:0]      lane_locked,
  input  logic                  deskew_locked,
  input  logic                  running,
  input  logic                  current_page,
  input  logic                  armed,
  input  logic                  waiting,
  input  logic [5:0]            reply_used,
  input  logic [31:0]           timebase,
  input  logic [10:0]           read_index,

  input  logic [ERROR_BITS-1:0] error_event,
  input  logic [PARTS-1:0]      part_overflow,
  input  logic [PARTS-1:0]      part_drop,
  input  logic [PARTS-1:0]      part_underrun,

  output logic                  ctrl_run,
  output logic                  ctrl_first_page,
  output logic                  arm_request,
  output logic [10:0]           page_length0,
  output logic [10:0]           page_length1,
  output logic                  sysref_enable,
  output logic [31:0]           time_load,

  output logic                  reply_valid,
  output logic [4:0]            reply_slot,
  output logic [2:0]            reply_count,
  output logic [7:0][31:0]      reply_words
);

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  logic [31:0]           scratch;
  logic [ERROR_BITS-1:0] error_flags;
  logic [ERROR_BITS-1:0] error_clear;
  logic [ERROR_BITS-1:0] error_set;
  logic [PARTS-1:0]      overflow_q;
  logic [PARTS-1:0]      drop_q;
  logic [PARTS-1:0]      underrun_q;

  function automatic logic write_to(input logic [15:0] address);
    return reg_write && (reg_address == address);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_run        <= 1'b0;
      ctrl_first_page <= 1'b0;
      arm_request     <= 1'b0;
      page_length0    <= '0;
      page_length1    <= '0;
      scratch         <= '0;
      sysref_enable   <= 1'b1;
      time_load       <= '0;
    end else begin
      arm_request <= write_to(REG_ARM) && reg_data[0];
      if (write_to(REG_CTRL)) begin
        ctrl_run        <= reg_data[0];
        ctrl_first_page <= reg_data[1];
      end
      if (write_to(REG_PAGE_LEN0)) begin
        page_length0 <= reg_data[10:0];
      end
      if (write_to(REG_PAGE_LEN1)) begin
        page_length1 <= reg_data[10:0];
      end
      if (write_to(REG_SCRATCH)) begin
        scratch <= reg_data;
      end
      if (write_to(REG_SYSREF_CTRL)) begin
        sysref_enable <= reg_data[0];
      end
      if (write_to(REG_TIME_LOAD)) begin
        time_load <= reg_data;
      end
    end
  end

  // sticky errors, set wins over clear
  always_comb begin
    error_clear = write_to(REG_ERROR) ? reg_data[ERROR_BITS-1:0] : '0;
    error_set   = error_event;
    error_set[ERR_OVERFLOW]   = error_event[ERR_OVERFLOW] || (|overflow_q);
    error_set[ERR_QUEUE_DROP] = error_event[ERR_QUEUE_DROP] || (|drop_q);
    error_set[ERR_UNDERRUN]   = error_event[ERR_UNDERRUN] || (|underrun_q);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_q  <= '0;
      drop_q      <= '0;
      underrun_q  <= '0;
      error_flags <= '0;
    end else begin
      overflow_q  <= part_overflow;
      drop_q      <= part_drop;
      underrun_q  <= part_underrun;
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // ==========================================================================
  // Readback
  // ==========================================================================

  function automatic logic [31:0] register_value(input logic [16:0] address);
    logic [31:0] value;
    value = '0;
    case (address)
      17'(REG_ID):          value = ID_VALUE;
      17'(REG_CTRL):        value = {30'd0, ctrl_first_page, ctrl_run};
      17'(REG_ARM):         value = {31'd0, armed};
      17'(REG_STATUS):      value = {10'd0, reply_used, 7'd0, waiting, armed, current_page,
                                     running, deskew_locked, lane_locked};
      17'(REG_ERROR):       value = {16'd0, error_flags};
      17'(REG_TIME):        value = timebase;
      17'(REG_PAGE_LEN0):   value = {21'd0, page_length0};
      17'(REG_PAGE_LEN1):   value = {21'd0, page_length1};
      17'(REG_READ_INDEX):  value = {21'd0, read_index};
      17'(REG_SCRATCH):     value = scratch;
      17'(REG_SYSREF_CTRL): value = {31'd0, sysref_enable};
      17'(REG_TIME_LOAD):   value = time_load;
      default:              value = '0;
    endcase
    return value;
  endfunction

  // All words of a read are taken in one cycle, so a write in a later packet
  // never shows in them. Word k of the reply lands in FIFO entry slot+k, and
  // each lane of reply_words serves the entries of one residue modulo 8.
  logic [7:0][31:0] words;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [2:0] word_index;
      word_index = 3'(j) - read_slot[2:0];
      if (word_index <= reg_count) begin
        words[j] = register_value(17'(reg_address) + 17'(word_index));
      end else begin
        words[j] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= reg_read;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_read) begin
      reply_slot  <= read_slot;
      reply_count <= reg_count;
    end
  end

  logic words_clk;

  clock_gate u_words_gate (
    .clk         (clk),
    .enable      (reg_read || reset),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    reply_words <= words;
  end

endmodule
