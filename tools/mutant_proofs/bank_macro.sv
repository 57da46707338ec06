// R bank macro reduced to the operations it performs at its clock edges

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // Each port toggles a register at every rising edge of its clock, so the harness sees an edge as a
  // change one cycle later, and records what the port took at that edge. An edge with the enable low
  // records no operation. Nothing in the bank reads the records, so they are kept from opt_clean.
  (* keep *) logic        read_edge;
  (* keep *) logic        read_done;
  (* keep *) logic [6:0]  read_address;
  (* keep *) logic        write_edge;
  (* keep *) logic        write_done;
  (* keep *) logic [6:0]  write_address;
  (* keep *) logic [63:0] write_data;
  (* keep *) logic [63:0] write_mask;

  always_ff @(posedge rclk) begin
    read_edge <= !read_edge;
    read_done <= ren_in;
    read_address <= raddr_in;
  end

  always_ff @(posedge wclk) begin
    write_edge <= !write_edge;
    write_done <= wen_in;
    write_address <= waddr_in;
    write_data <= wdata_in;
    write_mask <= wmask_in;
  end

  // The stored words follow from the operations alone, so the read data is not modelled.
  assign rdata_out = '0;

endmodule
