// ============================================================================
// sequencer.sv -- timebase, gate-table read-ahead and preset reads
// ============================================================================

module sequencer
  import bseq_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         sysref,

  input  logic         ctrl_run,
  input  logic         ctrl_first_page,
  input  logic         arm_request,
  input  logic [10:0]  page_length0,
  input  logic [10:0]  page_length1,
  input  logic         sysref_enable,
  input  logic [31:0]  time_load,

  input  logic         table_write,
  input  logic         table_write_pair,
  input  logic         table_read,
  input  logic [10:0]  table_index,
  input  logic [127:0] table_data,
  input  logic         preset_write,
  input  logic         preset_read,
  input  logic         preset_select,
  input  logic [5:0]   preset_index,
  input  logic [27:0]  preset_value,
  input  logic [4:0]   read_slot,

  output logic [31:0]  timebase,
  output logic [1:0]   page_protect,
  output logic         preset_busy,
  output logic         running,
  output logic         current_page,
  output logic         armed,
  output logic         waiting,
  output logic [10:0]  read_index,

  output logic         record_valid,
  input  logic         record_take,
  output logic         record_flush,
  output logic [23:0]  record_start,
  output logic [4:0]   record_channel,
  output logic [7:0]   record_shape,
  output logic [5:0]   record_length,
  output logic [2:0]   record_step,
  output logic [2:0]   record_flags,
  output logic [27:0]  record_phase,
  output logic [27:0]  record_detune,

  output logic         reply_valid,
  output logic [4:0]   reply_slot,
  output logic         reply_pair,
  output logic [63:0]  reply_data,

  output logic         page_write_error,
  output logic         sysref_error
);

  localparam int BANKS       = 8;
  localparam int QUEUE_DEPTH = 10;
  localparam int QUEUE_BITS  = 4;
  localparam int HEAD_BITS   = 49;

  // ==========================================================================
  // Timebase and sysref
  // ==========================================================================

  logic sysref_sample;
  logic sysref_last;
  logic align_pending;
  logic check_pending;
  logic check_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      sysref_sample <= 1'b0;
      sysref_last   <= 1'b0;
      align_pending <= 1'b0;
      check_pending <= 1'b0;
      check_now     <= 1'b0;
    end else begin
      sysref_sample <= sysref;
      sysref_last   <= sysref_sample;
      align_pending <= sysref_sample && !sysref_last && !ctrl_run && sysref_enable;
      check_pending <= sysref_sample && !sysref_last && ctrl_run;
      check_now     <= check_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      timebase <= '0;
    end else if (align_pending) begin
      timebase <= time_load;
    end else begin
      timebase <= timebase + 32'd1;
    end
  end

  // The check runs in the cycle in which a realignment would have loaded
  // TIME_LOAD, so an aligned timebase shows the same low byte.
  always_ff @(posedge clk) begin
    if (reset) begin
      sysref_error <= 1'b0;
    end else begin
      sysref_error <= check_now && (timebase[7:0] != time_load[7:0]);
    end
  end

  // ==========================================================================
  // Pages and arming
  // ==========================================================================

  logic        running_q;
  logic        page;
  logic [9:0]  offset;
  logic [10:0] remaining;
  logic        page_now;
  logic        active;
  logic        issue;
  logic        page_end;
  logic        page_switch;
  logic        start_edge;
  logic [10:0] length_first;
  logic [10:0] length_other;

  function automatic logic [10:0] clamp_length(input logic [10:0] length);
    return (length > 11'(PAGE_RECORDS)) ? 11'(PAGE_RECORDS) : length;
  endfunction

  always_comb begin
    page_now     = running_q ? page : ctrl_first_page;
    active       = ctrl_run && running_q;
    start_edge   = ctrl_run && !running_q;
    page_end     = (remaining == 11'd0) || (issue && (remaining == 11'd1));
    page_switch  = active && page_end && armed;
    length_first = clamp_length(ctrl_first_page ? page_length1 : page_length0);
    length_other = clamp_length(page ? page_length0 : page_length1);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running_q <= 1'b0;
      page      <= 1'b0;
      offset    <= '0;
      remaining <= '0;
      armed     <= 1'b0;
    end else begin
      running_q <= ctrl_run;
      armed     <= !page_switch && (armed || arm_request);
      if (start_edge) begin
        page      <= ctrl_first_page;
        offset    <= '0;
        remaining <= length_first;
      end else if (page_switch) begin
        page      <= !page;
        offset    <= '0;
        remaining <= length_other;
      end else if (issue) begin
        offset    <= offset + 10'd1;
        remaining <= remaining - 11'd1;
      end
    end
  end

  always_comb begin
    running         = ctrl_run;
    current_page    = page_now;
    waiting         = active && (remaining == 11'd0) && !armed;
    read_index      = {page_now, offset};
    preset_busy     = ctrl_run;
    record_flush    = !ctrl_run;
    page_protect[0] = (ctrl_run && !page_now) || (armed && page_now);
    page_protect[1] = (ctrl_run && page_now) || (armed && !page_now);
  end

  // ==========================================================================
  // Host access to the table
  // ==========================================================================

  // A data beat carries two records for one bank. The second is written in
  // the next cycle, which is always free because beats come two cycles apart.
  logic        pair_pending;
  logic [10:0] pair_index;
  logic [63:0] pair_record;
  logic        host_op;
  logic        host_write;
  logic [10:0] host_index;
  logic [63:0] host_record;
  logic        host_blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_pending <= 1'b0;
    end else begin
      pair_pending <= table_write && table_write_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      pair_index  <= table_index + 11'd1;
      pair_record <= table_data[127:64];
    end
  end

  always_comb begin
    host_write   = table_write || pair_pending;
    host_index   = pair_pending ? pair_index : table_index;
    host_record  = pair_pending ? pair_record : table_data[63:0];
    host_blocked = page_protect[host_index[10]];
    host_op      = (host_write && !host_blocked) || table_read;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      page_write_error <= 1'b0;
    end else begin
      page_write_error <= host_write && host_blocked;
    end
  end

  // ==========================================================================
  // Table banks
  // ==========================================================================

  logic [QUEUE_BITS:0] reserved;
  logic [2:0]          issue_bank;
  logic [2:0]          host_bank;

  assign issue_bank = {page, offset[9:8]};
  assign host_bank  = host_index[10:8];
  assign issue      = active
                   && (remaining != 11'd0)
                   && (reserved < (QUEUE_BITS + 1)'(QUEUE_DEPTH))
                   && !(host_op && (host_bank == issue_bank));

  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0][7:0]  bank_address;
  logic [BANKS-1:0][63:0] bank_data;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_enable[k]  = (issue && (issue_bank == 3'(k))) || (host_op && (host_bank == 3'(k)));
      bank_write[k]   = host_op && host_write && (host_bank == 3'(k));
      bank_address[k] = (host_op && (host_bank == 3'(k))) ? host_index[7:0] : offset[7:0];
    end
  end

  sram_256x64 u_table_bank [BANKS-1:0] (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (host_record),
    .read_data  (bank_data)
  );

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Records leave the banks three cycles after the read. The presets of the
  // same record leave their RAMs three cycles later, into the queue entry
  // that the record took.
  logic [3:1]            fetch_valid;
  logic [3:1][2:0]       fetch_bank;
  logic [3:1]            preset_valid;
  logic [3:1][QUEUE_BITS-1:0] preset_entry;
  logic [3:1]            host_read_valid;
  logic [3:1][2:0]       host_read_bank;
  logic [3:1][4:0]       host_read_slot;
  logic [3:1]            preset_read_valid;
  logic [3:1]            preset_read_select;
  logic [3:1][4:0]       preset_read_slot;

  logic [QUEUE_BITS-1:0] write_entry;
  logic [QUEUE_BITS-1:0] read_entry;
  logic [QUEUE_BITS:0]   stored;
  logic [63:0]           fetched;
  record_t               fetched_record;

  assign fetched        = bank_data[fetch_bank[3]];
  assign fetched_record = record_t'(fetched);

  always_ff @(posedge clk) begin
    if (reset || !ctrl_run) begin
      fetch_valid  <= '0;
      preset_valid <= '0;
    end else begin
      fetch_valid  <= {fetch_valid[2:1], issue};
      preset_valid <= {preset_valid[2:1], fetch_valid[3]};
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank   <= {fetch_bank[2:1], issue_bank};
    preset_entry <= {preset_entry[2:1], write_entry};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      host_read_valid   <= '0;
      preset_read_valid <= '0;
    end else begin
      host_read_valid   <= {host_read_valid[2:1], table_read};
      preset_read_valid <= {preset_read_valid[2:1], preset_read};
    end
  end

  always_ff @(posedge clk) begin
    host_read_bank     <= {host_read_bank[2:1], table_index[10:8]};
    host_read_slot     <= {host_read_slot[2:1], read_slot};
    preset_read_select <= {preset_read_select[2:1], preset_select};
    preset_read_slot   <= {preset_read_slot[2:1], read_slot};
  end

  // ==========================================================================
  // Preset RAMs
  // ==========================================================================

  logic        phase_enable;
  logic        detune_enable;
  logic [5:0]  phase_address;
  logic [5:0]  detune_address;
  logic [27:0] phase_data;
  logic [27:0] detune_data;

  // Host access is only accepted while stopped, when the pipeline is empty.
  always_comb begin
    phase_enable   = fetch_valid[3] || ((preset_write || preset_read) && !preset_select);
    detune_enable  = fetch_valid[3] || ((preset_write || preset_read) && preset_select);
    phase_address  = fetch_valid[3] ? fetched_record.phase_index : preset_index;
    detune_address = fetch_valid[3] ? fetched_record.detune_index : preset_index;
  end

  sram_64x28 u_phase_presets (
    .clk        (clk),
    .enable     (phase_enable),
    .write      (preset_write && !fetch_valid[3]),
    .address    (phase_address),
    .write_data (preset_value),
    .read_data  (phase_data)
  );

  sram_64x28 u_detune_presets (
    .clk        (clk),
    .enable     (detune_enable),
    .write      (preset_write && !fetch_valid[3]),
    .address    (detune_address),
    .write_data (preset_value),
    .read_data  (detune_data)
  );

  // ==========================================================================
  // Host replies
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= host_read_valid[3] || preset_read_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    reply_pair <= host_read_valid[3];
    if (host_read_valid[3]) begin
      reply_slot <= host_read_slot[3];
      reply_data <= bank_data[host_read_bank[3]];
    end else begin
      reply_slot <= preset_read_slot[3];
      reply_data <= {36'd0, preset_read_select[3] ? detune_data : phase_data};
    end
  end

  // ==========================================================================
  // Record queue
  // ==========================================================================

  logic [HEAD_BITS-1:0] head_part   [QUEUE_DEPTH];
  logic [55:0]          preset_part [QUEUE_DEPTH];

  always_ff @(posedge clk) begin
    if (reset || !ctrl_run) begin
      write_entry <= '0;
      read_entry  <= '0;
      stored      <= '0;
      reserved    <= '0;
    end else begin
      if (fetch_valid[3]) begin
        write_entry <= (write_entry == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_entry + 1'b1;
      end
      if (record_take) begin
        read_entry <= (read_entry == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_entry + 1'b1;
      end
      stored   <= stored + (QUEUE_BITS + 1)'(preset_valid[3]) - (QUEUE_BITS + 1)'(record_take);
      reserved <= reserved + (QUEUE_BITS + 1)'(issue) - (QUEUE_BITS + 1)'(record_take);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                 head_clk;
    logic                 preset_clk;
    logic [HEAD_BITS-1:0] head_value;
    logic [55:0]          preset_value_q;

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      ((fetch_valid[3] && (write_entry == QUEUE_BITS'(i))) || reset),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    clock_gate u_preset_gate (
      .clk         (clk),
      .enable      ((preset_valid[3] && (preset_entry[3] == QUEUE_BITS'(i))) || reset),
      .test_enable (scan_en),
      .gated_clk   (preset_clk)
    );

    always_ff @(posedge head_clk) begin
      head_value <= {fetched_record.start,
                       fetched_record.channel,
                       fetched_record.shape,
                       fetched_record.length,
                       fetched_record.step,
                       fetched_record.phase_reset,
                       fetched_record.detune_load,
                       fetched_record.phase_apply};
    end

    always_ff @(posedge preset_clk) begin
      preset_value_q <= {phase_data, detune_data};
    end

    assign head_part[i]   = head_value;
    assign preset_part[i] = preset_value_q;
  end

  // Pointer codes past the depth never occur, but a read there must still
  // be defined, so it returns zeros.
  logic                  read_in_range;
  logic [HEAD_BITS-1:0]  head_selected;
  logic [55:0]           preset_selected;

  assign read_in_range   = (read_entry < QUEUE_BITS'(QUEUE_DEPTH));
  assign head_selected   = read_in_range ? head_part[read_entry] : '0;
  assign preset_selected = read_in_range ? preset_part[read_entry] : '0;

  always_comb begin
    record_valid = (stored != '0);
    {record_start,
     record_channel,
     record_shape,
     record_length,
     record_step,
     record_flags} = head_selected;
    {record_phase, record_detune} = preset_selected;
  end

endmodule
