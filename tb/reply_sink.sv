// ============================================================================
// reply_sink.sv -- host side of the reply port
// ============================================================================

module reply_sink
  import bseq_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] reply_data,
  input  logic        reply_valid,
  output logic        reply_ready,
  input  longint      cycle
);

  int          mode        = READY_HIGH;
  int          ready_odds  = 50;
  logic [31:0] words[$];
  longint      word_cycles[$];
  longint      total_words = 0;
  bit          checking    = 1'b0;

  logic        held_valid  = 1'b0;
  logic [31:0] held_data   = '0;
  longint      reset_cycle = -1000;

  initial reply_ready = 1'b1;

  // ==========================================================================
  // Word capture and port rules
  // ==========================================================================

  always @(negedge core_rst_n) reset_cycle = cycle;

  always @(negedge core_clk) begin : capture
    bit settled;
    settled = checking && core_rst_n === 1'b1 && cycle > reset_cycle + 2;

    if (settled && $isunknown(reply_valid))
      fail($sformatf("reply_valid unknown in cycle %0d", cycle));
    if (settled && reply_valid === 1'b1 && $isunknown(reply_data))
      fail($sformatf("reply_data unknown while valid in cycle %0d", cycle));

    // A word offered and not taken must stay on the port.
    if (settled && held_valid) begin
      if (reply_valid !== 1'b1)
        fail($sformatf("reply_valid fell before the word was taken in cycle %0d",
                       cycle));
      else if (reply_data !== held_data)
        fail($sformatf("reply_data changed from %08h to %08h while held in cycle %0d",
                       held_data, reply_data, cycle));
    end

    if (reply_valid === 1'b1 && reply_ready === 1'b1 && core_rst_n === 1'b1) begin
      words.push_back(reply_data);
      word_cycles.push_back(cycle);
      total_words++;
    end

    held_valid = core_rst_n === 1'b1 && reply_valid === 1'b1 && reply_ready !== 1'b1;
    held_data  = reply_data;
  end

  always @(posedge core_clk) begin : drive
    #(DRIVE_NS);
    case (mode)
      READY_LOW:    reply_ready = 1'b0;
      READY_RANDOM: reply_ready = $urandom_range(99) < ready_odds;
      default:      reply_ready = 1'b1;
    endcase
  end

  // ==========================================================================
  // Host access
  // ==========================================================================

  function automatic void clear();
    words.delete();
    word_cycles.delete();
  endfunction

  task automatic wait_words(int count, int timeout_cycles, output bit ok);
    longint limit = cycle + timeout_cycles;
    while (words.size() < count && cycle < limit) @(posedge core_clk);
    ok = words.size() >= count;
  endtask

endmodule
