// CRC-16/X.25 and CRC-32 byte update (reflected) and residue check
module kml_crc (
  input  logic [31:0] crc_in,
  input  logic [7:0] data,
  input  logic fcs32,
  output logic [31:0] crc_out,
  output logic residue_good
);

  localparam logic [15:0] POLYNOMIAL_16 = 16'h8408;
  localparam logic [31:0] POLYNOMIAL_32 = 32'hEDB8_8320;
  localparam logic [15:0] RESIDUE_16 = 16'hF0B8;
  localparam logic [31:0] RESIDUE_32 = 32'hDEBB_20E3;

  logic [15:0] crc16;
  logic [31:0] crc32;

  // Eight bit steps, least significant data bit first
  always_comb begin
    crc16 = crc_in[15:0];
    crc32 = crc_in;
    for (int i = 0; i < 8; i++) begin
      crc16 = {1'b0, crc16[15:1]} ^ (POLYNOMIAL_16 & {16{crc16[0] ^ data[i]}});
      crc32 = {1'b0, crc32[31:1]} ^ (POLYNOMIAL_32 & {32{crc32[0] ^ data[i]}});
    end
  end

  // The upper half is left to CRC-32 in FCS-16 mode, nothing reads it there
  assign crc_out = fcs32 ? crc32 : {crc32[31:16], crc16};

  assign residue_good = fcs32 ? (crc_in == RESIDUE_32) : (crc_in[15:0] == RESIDUE_16);

endmodule
