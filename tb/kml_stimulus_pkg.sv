// Frame builder and random source for the Kimberlite-MLM testbench
package kml_stimulus_pkg;

  import kml_model_pkg::*;

  typedef logic [7:0] byte_queue_t[$];

  // xorshift64, so every simulator and start state draws the same stimulus
  class kml_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = (seed == 0) ? 64'h9E37_79B9_7F4A_7C15 : seed;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    // Uniform in [low, high]
    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    // True with probability percent/100
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Content of one frame before the FCS and stuffing
  class kml_frame;
    bit compress_address;
    bit compress_protocol;
    logic [15:0] protocol;
    bit multilink;
    bit short_format;
    bit begin_flag;
    bit end_flag;
    logic [23:0] sequence_number;
    logic [7:0] payload[$];
    bit fcs32;
    bit corrupt_fcs;
    int header_cut;
    int abort_after;
    bit escape_extra;
    bit raw;
    logic [7:0] raw_content[$];
    logic [7:0] control;
    logic [5:0] reserved_bits;

    function new();
      compress_address = 0;
      compress_protocol = 0;
      protocol = 16'h003D;
      multilink = 1;
      short_format = 0;
      begin_flag = 1;
      end_flag = 1;
      sequence_number = '0;
      payload = {};
      fcs32 = 0;
      corrupt_fcs = 0;
      header_cut = -1;
      abort_after = -1;
      escape_extra = 0;
      raw = 0;
      raw_content = {};
      control = 8'h03;
      reserved_bits = '0;
    endfunction

    // Destuffed bytes without the FCS
    function byte_queue_t content();
      byte_queue_t bytes;
      logic [7:0] header[$];
      if (raw) begin
        return raw_content;
      end
      bytes = {};
      if (!compress_address) begin
        bytes.push_back(8'hFF);
        bytes.push_back(control);
      end
      if (compress_protocol && protocol[15:8] == 8'h00 && protocol[0]) begin
        bytes.push_back(protocol[7:0]);
      end else begin
        bytes.push_back(protocol[15:8]);
        bytes.push_back(protocol[7:0]);
      end
      if (multilink) begin
        header = {};
        if (short_format) begin
          header.push_back({begin_flag, end_flag, reserved_bits[1:0], sequence_number[11:8]});
          header.push_back(sequence_number[7:0]);
        end else begin
          header.push_back({begin_flag, end_flag, reserved_bits});
          header.push_back(sequence_number[23:16]);
          header.push_back(sequence_number[15:8]);
          header.push_back(sequence_number[7:0]);
        end
        if (header_cut >= 0) begin
          while (header.size() > header_cut) begin
            void'(header.pop_back());
          end
        end
        foreach (header[i]) begin
          bytes.push_back(header[i]);
        end
      end
      foreach (payload[i]) begin
        bytes.push_back(payload[i]);
      end
      return bytes;
    endfunction

    function int length();
      byte_queue_t bytes;
      bytes = content();
      return bytes.size();
    endfunction

    // Bytes on the line: content and FCS, stuffed, with the closing flag
    function byte_queue_t line();
      byte_queue_t bytes;
      byte_queue_t stuffed;
      logic [15:0] crc16;
      logic [31:0] crc32;
      bytes = content();
      crc16 = 16'hFFFF;
      crc32 = 32'hFFFF_FFFF;
      foreach (bytes[i]) begin
        crc16 = crc16_update(crc16, bytes[i]);
        crc32 = crc32_update(crc32, bytes[i]);
      end
      crc16 = ~crc16;
      crc32 = ~crc32;
      if (corrupt_fcs) begin
        crc16 ^= 16'h0100;
        crc32 ^= 32'h0000_0100;
      end
      if (fcs32) begin
        for (int i = 0; i < 4; i++) begin
          bytes.push_back(crc32[8 * i +: 8]);
        end
      end else begin
        bytes.push_back(crc16[7:0]);
        bytes.push_back(crc16[15:8]);
      end
      stuffed = {};
      foreach (bytes[i]) begin
        if (abort_after >= 0 && i == abort_after) begin
          stuffed.push_back(8'h7D);
          stuffed.push_back(8'h7E);
          return stuffed;
        end
        if (bytes[i] == 8'h7E || bytes[i] == 8'h7D || (escape_extra && bytes[i] < 8'h20)) begin
          stuffed.push_back(8'h7D);
          stuffed.push_back(bytes[i] ^ 8'h20);
        end else begin
          stuffed.push_back(bytes[i]);
        end
      end
      stuffed.push_back(8'h7E);
      return stuffed;
    endfunction
  endclass

  // Errors of a run
  class kml_report;
    int errors;
    string first_error;

    function new();
      errors = 0;
      first_error = "";
    endfunction

    function void fail(string text, longint unsigned cycle, realtime now);
      errors++;
      if (errors == 1) begin
        first_error = $sformatf("cycle %0d: %s", cycle, text);
      end
      if (errors <= 20) begin
        $display("ERROR at %0.1f ns, cycle %0d: %s", now, cycle, text);
      end
    endfunction
  endclass

  // One AXI4-Lite access and its outcome
  class axi_access;
    bit write;
    logic [13:0] address;
    logic [31:0] data;
    int address_wait;
    int data_wait;
    int answer_wait;
    bit hold_answer;
    logic [1:0] response;
    logic [31:0] read_data;
    bit done;
    bit lost;
    bit started;
    bit address_sent;
    bit data_sent;
    longint unsigned start_edge;
    longint unsigned request_edge;
    longint unsigned answer_edge;
    longint unsigned limit;

    function new(bit is_write, logic [13:0] where, logic [31:0] value);
      write = is_write;
      address = where;
      data = value;
      address_wait = 0;
      data_wait = 0;
      answer_wait = 0;
      hold_answer = 0;
      response = 2'b11;
      read_data = '0;
      done = 0;
      lost = 0;
      started = 0;
      address_sent = 0;
      data_sent = 0;
      start_edge = 0;
      request_edge = 0;
      answer_edge = 0;
      limit = 0;
    endfunction

    // Counter updates of frames closed 16 cycles before the request are in
    // the value read
    function longint unsigned certain_edge();
      return (request_edge > 16) ? request_edge - 16 : 0;
    endfunction

    // Judge the outcome against the model, which takes the access
    function string judge(kml_model model);
      logic [1:0] expected;
      if (lost) begin
        return $sformatf("%s of 0x%04h lost", write ? "write" : "read", address);
      end
      if (write) begin
        expected = model.write(address, data);
        if (response != expected) begin
          return $sformatf("write of 0x%08h to 0x%04h answered %0d, expected %0d", data, address, response, expected);
        end
        return "";
      end
      return model.check_read(address, read_data, response, certain_edge());
    endfunction
  endclass

endpackage
