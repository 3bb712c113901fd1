// PPP and MP header parser, one destuffed byte per step, and the frame status
// at the close. The phase walks address, control and protocol, and after a
// multilink protocol it counts the bytes that follow (up to 8). Since the
// FCS is only known at the close, the status compares that count with the FCS
// and header lengths to decide whether protocol and header lie before the FCS.
module kml_parser
  import kml_pkg::*;
(
  // Byte step
  input  logic take,
  input  logic [7:0] data,
  input  logic short_format,
  input  logic [3:0] phase,
  input  logic [11:0] sequence_low,
  input  logic begin_flag,
  input  logic end_flag,
  output logic [3:0] next_phase,
  output logic [11:0] next_sequence_low,
  output logic next_begin_flag,
  output logic next_end_flag,
  output logic upper_write,
  output logic [11:0] upper_value,

  // Close
  input  logic fcs32,
  input  logic mapped,
  input  logic abort,
  input  logic fcs_good,
  input  logic [11:0] count,
  output frame_status_t status,
  output logic [10:0] length
);

  localparam logic [3:0] PHASE_ADDRESS = 4'd0;
  localparam logic [3:0] PHASE_CONTROL = 4'd1;
  localparam logic [3:0] PHASE_PROTOCOL = 4'd2;
  localparam logic [3:0] PHASE_PROTOCOL_LOW = 4'd3;
  localparam logic [3:0] PHASE_OTHER = 4'd4;
  localparam logic [3:0] PHASE_MP = 4'd5;
  localparam logic [3:0] PHASE_MP_LAST = 4'd13;

  // Phase after a first protocol byte
  logic [3:0] protocol_phase;

  always_comb begin
    if (data[0]) begin
      protocol_phase = (data == 8'h3D) ? PHASE_MP : PHASE_OTHER;
    end else if (data == 8'h00) begin
      protocol_phase = PHASE_PROTOCOL_LOW;
    end else begin
      protocol_phase = PHASE_OTHER;
    end
  end

  // Phase step
  always_comb begin
    next_phase = phase;
    if (take) begin
      case (phase)
        PHASE_ADDRESS: next_phase = (data == 8'hFF) ? PHASE_CONTROL : protocol_phase;
        PHASE_CONTROL: next_phase = PHASE_PROTOCOL;
        PHASE_PROTOCOL: next_phase = protocol_phase;
        PHASE_PROTOCOL_LOW: next_phase = (data == 8'h3D) ? PHASE_MP : PHASE_OTHER;
        PHASE_OTHER: next_phase = PHASE_OTHER;
        PHASE_MP_LAST: next_phase = PHASE_MP_LAST;
        default: next_phase = phase + 4'd1;
      endcase
    end
  end

  // Header fields by their offset behind the protocol. The long format parks
  // its top byte in the low field until the next byte completes the upper 12
  // bits, which then go to the channel table.
  always_comb begin
    next_sequence_low = sequence_low;
    next_begin_flag = begin_flag;
    next_end_flag = end_flag;
    upper_write = 1'b0;
    if (take) begin
      if (phase == PHASE_MP) begin
        next_begin_flag = data[7];
        next_end_flag = data[6];
        if (short_format) begin
          next_sequence_low[11:8] = data[3:0];
        end
      end
      if (phase == PHASE_MP + 4'd1) begin
        next_sequence_low[7:0] = data;
      end
      if (phase == PHASE_MP + 4'd2 && !short_format) begin
        next_sequence_low[11:8] = data[3:0];
        upper_write = 1'b1;
      end
      if (phase == PHASE_MP + 4'd3 && !short_format) begin
        next_sequence_low[7:0] = data;
      end
    end
  end

  assign upper_value = {sequence_low[7:0], data[7:4]};

  // Close: lengths of FCS and header
  logic [3:0] fcs_bytes;
  logic [3:0] header_bytes;
  logic protocol_present;
  logic header_present;
  logic too_short;
  logic too_long;
  logic [11:0] payload_bytes;

  assign fcs_bytes = fcs32 ? 4'd4 : 4'd2;
  assign header_bytes = short_format ? 4'd2 : 4'd4;
  assign protocol_present = phase >= PHASE_MP + fcs_bytes;
  assign header_present = phase >= PHASE_MP + fcs_bytes + header_bytes;
  assign too_short = count <= {8'd0, fcs_bytes};
  assign too_long = count >= 12'd2048 + {8'd0, fcs_bytes};
  assign payload_bytes = count - {8'd0, fcs_bytes};

  // Status, first rule that applies
  always_comb begin
    if (abort) begin
      status = STATUS_ABORT;
    end else if (!fcs_good) begin
      status = STATUS_FCS_ERROR;
    end else if (too_short || too_long || (protocol_present && !header_present)) begin
      status = STATUS_FORMAT_ERROR;
    end else if (!mapped) begin
      status = STATUS_UNMAPPED;
    end else if (!protocol_present) begin
      status = STATUS_NOT_MP;
    end else begin
      status = STATUS_FRAGMENT;
    end
  end

  always_comb begin
    if (too_short) begin
      length = 11'd0;
    end else if (too_long) begin
      length = 11'd2047;
    end else begin
      length = payload_bytes[10:0];
    end
  end

endmodule
