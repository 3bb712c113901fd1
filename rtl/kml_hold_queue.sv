// Hold queue: 512 held fragments in Q0 and Q1, released in order when due
//
// A hold takes the next slot in order and is written to both SRAMs one cycle
// later, with its due tick (the tick of that write cycle plus the delay). Up
// to three entries are read ahead into a small prefetch buffer, so the head
// is always in flip-flops and releases can leave on consecutive cycles. The
// tick counter counts 64-cycle ticks from the end of the initialization pass.
// It runs on the free clock, and the rest of the queue is clocked only while a
// decision is in the stage before it or the queue holds anything.
module kml_hold_queue
  import kml_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic init_active,

  // Hold from the decision stage
  input  logic decision_valid,
  input  logic push,
  input  verdict_t push_verdict,
  input  logic [12:0] push_delay,
  output logic full,
  output logic [8:0] push_slot,

  // Release at the head
  output logic release_valid,
  output logic release_waiting,
  output verdict_t release_verdict,
  input  logic pop,

  output logic [9:0] occupancy
);

  localparam int PREFETCH = 3;

  // Entry layout
  // Q0: [31:24] channel, [23:0] sequence number
  // Q1: [23] due tick bit 14, [22] end, [21] begin, [20] short format,
  // [19:14] bundle, [13:0] due tick bits 13:0
  typedef struct packed {
    logic due_top;
    logic end_flag;
    logic begin_flag;
    logic short_format;
    logic [5:0] bundle;
    logic [13:0] due;
    logic [7:0] channel;
    logic [23:0] sequence_number;
  } entry_t;

  // Tick counter
  logic [5:0] prescale;
  logic [14:0] tick;
  logic tick_clk;
  logic tick_clear;

  assign tick_clear = ~reset_n | init_active;

  always_ff @(posedge clk) begin
    if (tick_clear) begin
      prescale <= 6'd0;
    end else begin
      prescale <= prescale + 6'd1;
    end
  end

  kml_clock_gate u_tick_gate (
    .clk(clk),
    .enable(tick_clear | (prescale == 6'd63)),
    .test_enable(test_mode),
    .gated_clk(tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    if (tick_clear) begin
      tick <= 15'd0;
    end else begin
      tick <= tick + 15'd1;
    end
  end

  // Queue clock
  logic write_valid;
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic read_landing;
  logic [1:0] buffered;
  logic queue_active;
  logic queue_clk;

  assign queue_active = ~reset_n | decision_valid | write_valid | (read_pointer != write_pointer) | read_landing
                        | (buffered != 2'd0);

  kml_clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_active),
    .test_enable(test_mode),
    .gated_clk(queue_clk)
  );

  // Slot allocation and occupancy
  logic [8:0] allocate_pointer;
  logic [8:0] release_pointer;

  always_ff @(posedge queue_clk) begin
    if (!reset_n) begin
      allocate_pointer <= 9'd0;
      release_pointer <= 9'd0;
      occupancy <= 10'd0;
    end else begin
      if (push) begin
        allocate_pointer <= allocate_pointer + 9'd1;
      end
      if (pop) begin
        release_pointer <= release_pointer + 9'd1;
      end
      if (push && !pop) begin
        occupancy <= occupancy + 10'd1;
      end else if (pop && !push) begin
        occupancy <= occupancy - 10'd1;
      end
    end
  end

  assign full = occupancy[9];
  assign push_slot = allocate_pointer;

  // Write stage
  // The slot written is always the next after the last write, so the write
  // pointer doubles as the SRAM address. The due tick is added up here and
  // not in the decision cycle, which is busy with the priority.
  logic [7:0] write_channel;
  logic [23:0] write_sequence;
  logic [5:0] write_bundle;
  logic write_short;
  logic write_begin;
  logic write_end;
  logic [12:0] write_delay;
  logic [14:0] write_due;
  logic write_clk;

  always_ff @(posedge queue_clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_pointer <= 10'd0;
    end else begin
      write_valid <= push;
      if (write_valid) begin
        write_pointer <= write_pointer + 10'd1;
      end
    end
  end

  kml_clock_gate u_write_gate (
    .clk(queue_clk),
    .enable(push),
    .test_enable(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_channel <= push_verdict.channel;
    write_sequence <= push_verdict.sequence_number;
    write_bundle <= push_verdict.bundle;
    write_short <= push_verdict.short_format;
    write_begin <= push_verdict.begin_flag;
    write_end <= push_verdict.end_flag;
    write_delay <= push_delay;
  end

  assign write_due = tick + {2'b0, write_delay};

  // SRAMs
  logic read_enable;
  logic [31:0] q0_read_data;
  logic [31:0] q1_read_data;

  kml_sram_512x32 u_q0 (
    .clk(clk),
    .write_enable(write_valid),
    .write_address(write_pointer[8:0]),
    .write_data({write_channel, write_sequence}),
    .read_enable(read_enable),
    .read_address(read_pointer[8:0]),
    .read_data(q0_read_data)
  );

  kml_sram_512x32 u_q1 (
    .clk(clk),
    .write_enable(write_valid),
    .write_address(write_pointer[8:0]),
    .write_data({8'd0, write_due[14], write_end, write_begin, write_short, write_bundle, write_due[13:0]}),
    .read_enable(read_enable),
    .read_address(read_pointer[8:0]),
    .read_data(q1_read_data)
  );

  // Read-ahead
  // A read may go out once its row was written in an earlier cycle, since a
  // read of the row being written returns unknown data. Credits count the
  // buffered entries and the reads in flight, so a landing always has room.
  logic [1:0] credits;

  assign read_enable = (read_pointer != write_pointer) & (credits != 2'(PREFETCH));

  always_ff @(posedge queue_clk) begin
    if (!reset_n) begin
      read_pointer <= 10'd0;
      credits <= 2'd0;
      read_landing <= 1'b0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer + 10'd1;
      end
      if (read_enable && !pop) begin
        credits <= credits + 2'd1;
      end else if (pop && !read_enable) begin
        credits <= credits - 2'd1;
      end
      read_landing <= read_enable;
    end
  end

  // Prefetch buffer
  // An entry is due when the tick is at or up to 2^14 - 1 ticks past its due
  // tick, modulo 2^15. Delays are below 2^13 ticks, so every entry ahead of
  // an entry falls due within 2^13 ticks of its due tick, and legal traffic
  // leaves the link free for the queue's releases within a few hundred ticks
  // more: an entry stays due until it leaves. Each entry has its own
  // comparison, which keeps the wide head mux out of the release loop.
  entry_t [PREFETCH-1:0] buffer;
  logic [PREFETCH-1:0] due;
  logic [1:0] land_index;
  logic [1:0] head_index;
  logic [PREFETCH-1:0] buffer_clk;
  entry_t head;
  logic head_due;

  for (genvar i = 0; i < PREFETCH; i++) begin : g_buffer
    kml_clock_gate u_entry_gate (
      .clk(queue_clk),
      .enable(read_landing & (land_index == 2'(i))),
      .test_enable(test_mode),
      .gated_clk(buffer_clk[i])
    );

    entry_t stored;

    // Read data go straight into the entry, with half a cycle to spare
    always_ff @(posedge buffer_clk[i]) begin
      stored <= {q1_read_data[23:0], q0_read_data};
    end

    logic [14:0] past_due;

    assign past_due = tick - {stored.due_top, stored.due};
    assign due[i] = ~past_due[14];
    assign buffer[i] = stored;
  end

  always_ff @(posedge queue_clk) begin
    if (!reset_n) begin
      land_index <= 2'd0;
      head_index <= 2'd0;
      buffered <= 2'd0;
    end else begin
      if (read_landing) begin
        land_index <= (land_index == 2'(PREFETCH - 1)) ? 2'd0 : land_index + 2'd1;
      end
      if (pop) begin
        head_index <= (head_index == 2'(PREFETCH - 1)) ? 2'd0 : head_index + 2'd1;
      end
      if (read_landing && !pop) begin
        buffered <= buffered + 2'd1;
      end else if (pop && !read_landing) begin
        buffered <= buffered - 2'd1;
      end
    end
  end

  always_comb begin
    head = buffer[0];
    head_due = due[0];
    if (head_index == 2'd1) begin
      head = buffer[1];
      head_due = due[1];
    end else if (head_index == 2'd2) begin
      head = buffer[2];
      head_due = due[2];
    end
  end

  // Release
  assign release_waiting = buffered != 2'd0;
  assign release_valid = release_waiting & head_due;

  always_comb begin
    release_verdict = '0;
    release_verdict.release_flag = 1'b1;
    release_verdict.action = ACTION_PASS;
    release_verdict.status = STATUS_FRAGMENT;
    release_verdict.slot = release_pointer;
    release_verdict.channel = head.channel;
    release_verdict.bundle = head.bundle;
    release_verdict.short_format = head.short_format;
    release_verdict.begin_flag = head.begin_flag;
    release_verdict.end_flag = head.end_flag;
    release_verdict.sequence_number = head.sequence_number;
  end

endmodule
