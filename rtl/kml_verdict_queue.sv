// Verdict link: output register, 16-entry verdict queue and release merge
//
// A new verdict goes straight into the output register when the queue is
// empty and the register is free, and waits in the queue otherwise. The
// queue drains into the output register ahead of anything new, and a
// release takes the register only when no verdict is waiting. A verdict
// that finds the queue full while the register stays busy is dropped.
module kml_verdict_queue
  import kml_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,

  input  logic verdict_valid,
  input  verdict_t verdict,
  input  logic release_valid,
  input  logic release_waiting,
  input  verdict_t release_verdict,
  output logic release_taken,

  output logic vd_valid,
  output logic [63:0] vd_data,
  input  logic vd_ready,

  output logic overflow,
  output logic [4:0] occupancy
);

  localparam int DEPTH = VERDICT_QUEUE_DEPTH;

  // Stored verdict, without the release flag and the spare bit
  typedef struct packed {
    action_t action;
    frame_status_t status;
    logic rule_hit;
    logic [4:0] rule;
    logic [8:0] slot;
    logic [7:0] channel;
    logic [5:0] bundle;
    logic short_format;
    logic begin_flag;
    logic end_flag;
    logic [23:0] sequence_number;
  } entry_t;

  function automatic entry_t pack_entry(verdict_t word);
    pack_entry.action = word.action;
    pack_entry.status = word.status;
    pack_entry.rule_hit = word.rule_hit;
    pack_entry.rule = word.rule;
    pack_entry.slot = word.slot;
    pack_entry.channel = word.channel;
    pack_entry.bundle = word.bundle;
    pack_entry.short_format = word.short_format;
    pack_entry.begin_flag = word.begin_flag;
    pack_entry.end_flag = word.end_flag;
    pack_entry.sequence_number = word.sequence_number;
  endfunction

  function automatic verdict_t unpack_entry(entry_t stored);
    unpack_entry = '0;
    unpack_entry.action = stored.action;
    unpack_entry.status = stored.status;
    unpack_entry.rule_hit = stored.rule_hit;
    unpack_entry.rule = stored.rule;
    unpack_entry.slot = stored.slot;
    unpack_entry.channel = stored.channel;
    unpack_entry.bundle = stored.bundle;
    unpack_entry.short_format = stored.short_format;
    unpack_entry.begin_flag = stored.begin_flag;
    unpack_entry.end_flag = stored.end_flag;
    unpack_entry.sequence_number = stored.sequence_number;
  endfunction

  // Queue state
  logic [3:0] write_index;
  logic [3:0] read_index;
  logic empty;
  logic full;

  assign empty = (occupancy == 5'd0);
  assign full = occupancy[4];

  // Link control
  logic output_free;
  logic take_queue;
  logic take_verdict;
  logic take_release;
  logic load;
  logic push;
  logic pop;

  assign output_free = ~vd_valid | vd_ready;
  assign take_queue = output_free & ~empty;
  assign take_verdict = output_free & empty & verdict_valid;
  assign take_release = output_free & empty & ~verdict_valid & release_valid;
  assign load = take_queue | take_verdict | take_release;
  assign pop = take_queue;
  assign push = verdict_valid & ~take_verdict & (~full | pop);
  assign release_taken = take_release;

  // Queue clock, open while anything is waiting or arriving. A release is
  // covered by the hold queue's buffered entries, which keeps the late due
  // compare out of the enable.
  logic queue_active;
  logic queue_clk;

  assign queue_active = ~reset_n | verdict_valid | release_waiting | vd_valid | ~empty | overflow;

  kml_clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_active),
    .test_enable(test_mode),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!reset_n) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      occupancy <= 5'd0;
      overflow <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 4'd1;
      end
      if (pop) begin
        read_index <= read_index + 4'd1;
      end
      if (push && !pop) begin
        occupancy <= occupancy + 5'd1;
      end else if (pop && !push) begin
        occupancy <= occupancy - 5'd1;
      end
      overflow <= verdict_valid & ~take_verdict & full & ~pop;
    end
  end

  // Entries
  entry_t [DEPTH-1:0] entries;
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    entry_t stored;

    kml_clock_gate u_entry_gate (
      .clk(queue_clk),
      .enable(push & (write_index == 4'(i))),
      .test_enable(test_mode),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= pack_entry(verdict);
    end

    assign entries[i] = stored;
  end

  // Output register
  verdict_t next_word;
  verdict_t output_word;
  logic output_clk;

  always_comb begin
    if (take_queue) begin
      next_word = unpack_entry(entries[read_index]);
    end else if (take_verdict) begin
      next_word = verdict;
    end else begin
      next_word = release_verdict;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (!reset_n) begin
      vd_valid <= 1'b0;
    end else begin
      vd_valid <= load | ~output_free;
    end
  end

  kml_clock_gate u_output_gate (
    .clk(queue_clk),
    .enable(load),
    .test_enable(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_word <= next_word;
  end

  assign vd_data = output_word;

endmodule
