// Connection-table way compare on the A1 read data
module way_compare (
  input  logic [31:0]  src_ip,
  input  logic [31:0]  dst_ip,
  input  logic [15:0]  src_port,
  input  logic [15:0]  dst_port,
  input  logic [127:0] way0,
  input  logic [127:0] way1,
  output logic         hit0,
  output logic         hit,
  output logic [8:0]   session0,
  output logic [8:0]   session1,
  output logic [8:0]   session,
  output logic [7:0]   initiator,
  output logic         header_digest,
  output logic         data_digest,
  output logic         markers
);

  logic         hit1;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] entry;
  // verilator lint_on UNUSEDSIGNAL

  assign hit0 = way0[127] && way0[31:0] == src_ip && way0[63:32] == dst_ip
             && way0[79:64] == src_port && way0[95:80] == dst_port;
  assign hit1 = way1[127] && way1[31:0] == src_ip && way1[63:32] == dst_ip
             && way1[79:64] == src_port && way1[95:80] == dst_port;
  assign hit = hit0 || hit1;

  // way 0 wins when both hit
  assign entry = hit0 ? way0 : way1;

  assign session0 = way0[104:96];
  assign session1 = way1[104:96];
  assign session = entry[104:96];
  assign initiator = entry[112:105];
  assign header_digest = entry[113];
  assign data_digest = entry[114];
  assign markers = entry[115];

endmodule
