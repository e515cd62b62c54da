module tag_parser #(
  parameter int          TAG_POSITIONS = 4,
  parameter logic [15:0] CPU_PORT      = 16'hFFFF
) (
  input  logic                           clock,
  input  logic                           frame_valid,
  input  logic [2*TAG_POSITIONS:0][15:0] tag_types,
  input  logic [TAG_POSITIONS-2:0][25:0] tag_fields,
  input  logic [TAG_POSITIONS-2:0][19:0] tag_ingress,
  input  logic [15:0]                    frame_length,
  input  logic [15:0]                    frame_port,
  output logic                           lookup_etagged,
  output logic [8:0]                     lookup_index,
  output logic [TAG_POSITIONS-2:0]       chosen,
  output logic [TAG_POSITIONS-2:0]       ingress_nonzero,
  output logic                           remove,
  output logic [2:0]                     depth,
  output logic [2:0]                     reason,
  output logic                           request,
  output logic [25:0]                    fields,
  output logic [15:0]                    length,
  output logic [15:0]                    port
);

  localparam int OFFSETS = 2 * TAG_POSITIONS + 1;
  localparam int ENDS    = OFFSETS + 2;

  logic [OFFSETS-1:0]       vlan;
  logic [OFFSETS-1:0]       etag;
  logic                     configuration;
  logic [TAG_POSITIONS-1:0] behind_vlan;
  logic [TAG_POSITIONS-1:0] first;
  logic [25:0]              first_fields;
  logic [ENDS-1:0]          reach;
  logic [TAG_POSITIONS:0]   present;
  logic [TAG_POSITIONS:0]   etag_present;
  logic [ENDS-1:0]          stack_end;
  logic [ENDS-1:0]          short_end;
  logic                     malformed;
  logic                     too_deep;
  logic                     seen;
  logic                     second;
  logic                     foreign;
  logic [2:0]               depth_next;
  logic [2:0]               reason_next;
  logic [TAG_POSITIONS-2:0] ingress_set;

  // tag types
  always_comb begin
    for (int j = 0; j < OFFSETS; j++) begin
      vlan[j] = tag_types[j] == 16'h8100 || tag_types[j] == 16'h88A8;
      etag[j] = tag_types[j] == 16'h893F;
    end
  end

  assign configuration = tag_types[0] == 16'h88B5;

  // first e-tag behind vlan tags
  // Only VLAN tags can stand before the first E-tag, so its offset and the
  // context index come from this short prefix and not from the stack walk.
  assign behind_vlan[0] = 1'b1;

  for (genvar e = 1; e < TAG_POSITIONS; e++) begin : g_behind
    assign behind_vlan[e] = behind_vlan[e-1] && vlan[e-1];
  end

  assign first = behind_vlan & etag[TAG_POSITIONS-1:0];

  always_comb begin
    first_fields = '0;
    for (int e = 0; e < TAG_POSITIONS - 1; e++) begin
      first_fields = first_fields | (tag_fields[e] & {26{first[e]}});
    end
  end

  assign lookup_etagged = |first[TAG_POSITIONS-2:0];

  // context index
  // The banks are enabled only for an E-tagged frame, so the index may ignore
  // the VLAN prefix and take the first offset that holds an E-tag TPID.
  always_comb begin
    lookup_index = tag_fields[TAG_POSITIONS-2][8:0];
    for (int e = TAG_POSITIONS - 3; e >= 0; e--) begin
      if (etag[e]) begin
        lookup_index = tag_fields[e][8:0];
      end
    end
  end

  // stack walk
  // One-hot offset of each position in turn, where a VLAN tag moves it by one
  // step of four bytes and an E-tag by two.
  always_comb begin
    reach     = ENDS'(1);
    stack_end = '0;
    for (int k = 0; k <= TAG_POSITIONS; k++) begin
      present[k]      = |(reach[OFFSETS-1:0] & (vlan | etag));
      etag_present[k] = |(reach[OFFSETS-1:0] & etag);
      stack_end       = stack_end | (reach & ~{2'b00, vlan | etag});
      reach           = {1'b0, reach[OFFSETS-1:0] & vlan, 1'b0} | {reach[OFFSETS-1:0] & etag, 2'b00};
    end
    stack_end = stack_end | reach;
  end

  always_comb begin
    depth_next = '0;
    for (int k = 0; k <= TAG_POSITIONS; k++) begin
      depth_next = depth_next + {2'b00, present[k]};
    end
  end

  always_comb begin
    seen   = 1'b0;
    second = 1'b0;
    for (int k = 0; k < TAG_POSITIONS; k++) begin
      second = second || (seen && etag_present[k]);
      seen   = seen || etag_present[k];
    end
  end

  // frame ends before its ethertype
  always_comb begin
    for (int j = 0; j < ENDS; j++) begin
      short_end[j] = frame_length < 16'(14 + 4 * j);
    end
  end

  assign malformed = |(stack_end & short_end) || (configuration && frame_length < 16'd28);
  assign too_deep  = present[TAG_POSITIONS] || first[TAG_POSITIONS-1];
  assign foreign   = configuration && frame_port != CPU_PORT;

  // parser reason
  always_comb begin
    if (malformed) begin
      reason_next = 3'd1;
    end else if (too_deep) begin
      reason_next = 3'd2;
    end else if (second) begin
      reason_next = 3'd3;
    end else if (foreign) begin
      reason_next = 3'd6;
    end else begin
      reason_next = 3'd0;
    end
  end

  // ingress e-cid of each position
  // The flag is kept for every position and the check picks the chosen one, so
  // no logic is added behind the stack walk.
  for (genvar e = 0; e < TAG_POSITIONS - 1; e++) begin : g_ingress
    assign ingress_set[e] = |tag_ingress[e];
  end

  // classification register
  always_ff @(posedge clock) begin
    if (frame_valid) begin
      chosen          <= first[TAG_POSITIONS-2:0];
      ingress_nonzero <= ingress_set;
      remove          <= lookup_etagged && !malformed;
      depth           <= depth_next;
      reason          <= reason_next;
      request         <= configuration && !malformed && !foreign;
      fields          <= first_fields;
      length          <= frame_length;
      port            <= frame_port;
    end
  end

endmodule
