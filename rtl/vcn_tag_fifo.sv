// Tag FIFO: mask, rotation, tag and port of every group from acceptance until its return beat is taken.
module vcn_tag_fifo
  import vcn_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                allocate,
  input  logic                release_head,
  output logic                full_next,

  input  logic                write,
  input  logic [ELEMENTS-1:0] write_mask,
  input  logic [POS_BITS-1:0] write_offset,
  input  logic [7:0]          write_tag,
  input  logic                write_port,

  output logic                gen_available,
  input  logic                gen_read,
  output logic [ELEMENTS-1:0] gen_mask,
  output logic [POS_BITS-1:0] gen_offset,

  input  logic                out_read,
  output logic [ELEMENTS-1:0] out_mask,
  output logic [7:0]          out_tag,
  output logic                out_port
);

  localparam int INDEX_BITS = $clog2(TAG_FIFO_DEPTH);

  // POINTERS
  // An entry is counted from acceptance, but its data is written when the
  // group leaves F1, where its rotation offset is known. The generator and
  // output pointers each read the entries in order.
  logic [INDEX_BITS:0]   used;
  logic [INDEX_BITS:0]   used_next;
  logic [INDEX_BITS:0]   write_pointer;
  logic [INDEX_BITS:0]   gen_pointer;
  logic [INDEX_BITS-1:0] out_pointer;

  assign used_next = used + (INDEX_BITS+1)'(allocate) - (INDEX_BITS+1)'(release_head);
  assign full_next = used_next == (INDEX_BITS+1)'(TAG_FIFO_DEPTH);
  assign gen_available = gen_pointer != write_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      write_pointer <= '0;
      gen_pointer <= '0;
      out_pointer <= '0;
    end else begin
      used <= used_next;
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (gen_read) begin
        gen_pointer <= gen_pointer + 1'b1;
      end
      if (out_read) begin
        out_pointer <= out_pointer + 1'b1;
      end
    end
  end

  // ENTRIES
  logic [ELEMENTS-1:0] entry_mask [TAG_FIFO_DEPTH];
  logic [POS_BITS-1:0] entry_offset [TAG_FIFO_DEPTH];
  logic [7:0]          entry_tag [TAG_FIFO_DEPTH];
  logic                entry_port [TAG_FIFO_DEPTH];

  for (genvar n = 0; n < TAG_FIFO_DEPTH; n++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(n)) begin
        entry_mask[n] <= write_mask;
        entry_offset[n] <= write_offset;
        entry_tag[n] <= write_tag;
        entry_port[n] <= write_port;
      end
    end
  end

  // READ PORTS
  assign gen_mask = entry_mask[gen_pointer[INDEX_BITS-1:0]];
  assign gen_offset = entry_offset[gen_pointer[INDEX_BITS-1:0]];
  assign out_mask = entry_mask[out_pointer];
  assign out_tag = entry_tag[out_pointer];
  assign out_port = entry_port[out_pointer];

endmodule
