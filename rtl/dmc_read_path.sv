module dmc_read_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_clear,
  input  logic             count_restart,

  input  logic [319:0]     dfi_rddata,
  input  logic [3:0]       dfi_rddata_valid,

  input  logic             window_valid,
  input  logic             window_refresh,
  input  logic             window_write,
  input  logic             window_partial,
  input  logic             window_scrub,
  input  logic [2:0]       window_merge_index,
  input  logic [7:0]       window_id,
  input  logic [25:0]      window_line,

  output logic [2:0]       ret_write_en,
  output logic [2:0][7:0]  ret_write_addr,
  output logic [2:0][31:0] ret_write_data,
  output logic [6:0]       ret_head_gray,

  output logic             merge_valid,
  output logic [2:0]       merge_index,
  output logic [255:0]     merge_data,
  output logic [7:0]       merge_uncorrectable,
  output logic             merge_corrected,

  output logic [25:0]      error_line,
  output logic [1:0]       error_source,
  output logic [15:0]      corrected_count,
  output logic [15:0]      uncorrectable_count
);

  localparam logic [1:0] SOURCE_READ    = 2'd1;
  localparam logic [1:0] SOURCE_PARTIAL = 2'd2;
  localparam logic [1:0] SOURCE_SCRUB   = 2'd3;

  // read tags in issue order
  logic [7:0]       tag_discard;
  logic [7:0][1:0]  tag_source;
  logic [7:0][7:0]  tag_id;
  logic [7:0][2:0]  tag_merge_index;
  logic [7:0][25:0] tag_line;
  logic [2:0]       tag_write_pointer;
  logic [2:0]       tag_read_pointer;
  logic             tag_push;
  logic             tag_pop;

  assign tag_push = window_valid & !window_refresh & !window_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_pointer <= 3'd0;
      tag_read_pointer  <= 3'd0;
      tag_discard       <= '0;
    end else begin
      if (tag_push) begin
        tag_write_pointer <= tag_write_pointer + 3'd1;
        tag_discard[tag_write_pointer] <= 1'b0;
      end
      if (tag_pop) begin
        tag_read_pointer <= tag_read_pointer + 3'd1;
      end
      if (link_clear) begin
        tag_discard <= '1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_source[tag_write_pointer]      <= window_partial ? SOURCE_PARTIAL : (window_scrub ? SOURCE_SCRUB : SOURCE_READ);
      tag_id[tag_write_pointer]          <= window_id;
      tag_merge_index[tag_write_pointer] <= window_merge_index;
      tag_line[tag_write_pointer]        <= window_line;
    end
  end

  // DFI read data goes straight into flops
  logic [3:0][79:0] capture_data;
  logic [3:0]       capture_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
    end else begin
      capture_valid <= dfi_rddata_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= dfi_rddata;
  end

  // decode of each captured beat
  // Decoding ahead of the alignment keeps the alignment select, which fans out
  // to every bit, off the decoder path.
  logic [7:0][31:0] capture_decoded;
  logic [7:0]       capture_corrected;
  logic [7:0]       capture_uncorrectable;

  for (genvar k = 0; k < 8; k++) begin : g_decode
    dmc_ecc_decode u_decode (
      .data           (capture_data[k / 2][40 * (k % 2) +: 32]),
      .check          (capture_data[k / 2][40 * (k % 2) + 32 +: 8]),
      .corrected_data (capture_decoded[k]),
      .corrected      (capture_corrected[k]),
      .uncorrectable  (capture_uncorrectable[k])
    );
  end

  // a burst that starts late in a cycle is held until its remaining
  // phases arrive at the start of the next one
  logic [5:0][31:0] held_decoded;
  logic [5:0]       held_corrected;
  logic [5:0]       held_uncorrectable;
  logic [3:1]       held_select;
  logic [3:0]       start_valid;
  logic             line_complete;
  logic [7:0][31:0] decoded_data;
  logic [7:0]       beat_corrected;
  logic [7:0]       beat_uncorrectable;

  // The next burst can start in the cycle that completes a held one, so the
  // phases that complete the held burst are masked before the start is decoded.
  always_comb begin
    case (held_select)
      3'b001:  start_valid = capture_valid & 4'b1000;
      3'b010:  start_valid = capture_valid & 4'b1100;
      3'b100:  start_valid = capture_valid & 4'b1110;
      default: start_valid = capture_valid;
    endcase
  end

  always_comb begin
    line_complete      = 1'b0;
    decoded_data       = capture_decoded;
    beat_corrected     = capture_corrected;
    beat_uncorrectable = capture_uncorrectable;
    if (held_select != 3'd0) begin
      line_complete = capture_valid[0];
    end else if (capture_valid == 4'hF) begin
      line_complete = 1'b1;
    end
    for (int n = 1; n < 4; n++) begin
      if (held_select[n]) begin
        for (int k = 0; k < 8; k++) begin
          if (k < 2 * n) begin
            decoded_data[k]       = held_decoded[k];
            beat_corrected[k]     = held_corrected[k];
            beat_uncorrectable[k] = held_uncorrectable[k];
          end else begin
            decoded_data[k]       = capture_decoded[k - 2 * n];
            beat_corrected[k]     = capture_corrected[k - 2 * n];
            beat_uncorrectable[k] = capture_uncorrectable[k - 2 * n];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_select <= 3'd0;
    end else begin
      case (start_valid)
        4'b1000: held_select <= 3'b001;
        4'b1100: held_select <= 3'b010;
        4'b1110: held_select <= 3'b100;
        default: held_select <= 3'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (start_valid)
      4'b1000: begin
        held_decoded[1:0]       <= capture_decoded[7:6];
        held_corrected[1:0]     <= capture_corrected[7:6];
        held_uncorrectable[1:0] <= capture_uncorrectable[7:6];
      end
      4'b1100: begin
        held_decoded[3:0]       <= capture_decoded[7:4];
        held_corrected[3:0]     <= capture_corrected[7:4];
        held_uncorrectable[3:0] <= capture_uncorrectable[7:4];
      end
      default: begin
        held_decoded       <= capture_decoded[7:2];
        held_corrected     <= capture_corrected[7:2];
        held_uncorrectable <= capture_uncorrectable[7:2];
      end
    endcase
  end

  logic       line_keep;
  logic       line_count;
  logic       line_uncorrectable;
  logic       line_corrected;

  // A fab reset drops the data of every read in flight, but a scrub read still counts and logs its
  // error, because a scrub is no request of the fabric.
  assign tag_pop            = line_complete;
  assign line_keep          = line_complete & !tag_discard[tag_read_pointer];
  assign line_count         = line_complete & (!tag_discard[tag_read_pointer] | (tag_source[tag_read_pointer] == SOURCE_SCRUB));
  assign line_uncorrectable = |beat_uncorrectable;
  assign line_corrected     = |beat_corrected;

  // error events, registered one cycle after decode to keep the counters off the decode path
  logic        event_uncorrectable;
  logic        event_corrected;
  logic [25:0] event_line;
  logic [1:0]  event_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_uncorrectable <= 1'b0;
      event_corrected     <= 1'b0;
    end else begin
      event_uncorrectable <= line_count & line_uncorrectable;
      event_corrected     <= line_count & !line_uncorrectable & line_corrected;
    end
  end

  always_ff @(posedge clk) begin
    event_line   <= tag_line[tag_read_pointer];
    event_source <= tag_source[tag_read_pointer];
  end

  // error counts, one per line
  // A fab reset restarts the counts at once, errors of that edge included, because the fab side clears
  // its own counts with the reset and adds every count that it captures afterwards.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_count     <= 16'd0;
      uncorrectable_count <= 16'd0;
      error_line          <= 26'd0;
      error_source        <= 2'd0;
    end else begin
      corrected_count     <= (count_restart ? 16'd0 : corrected_count) + 16'(event_corrected);
      uncorrectable_count <= (count_restart ? 16'd0 : uncorrectable_count) + 16'(event_uncorrectable);
      if (event_uncorrectable) begin
        error_line   <= event_line;
        error_source <= event_source;
      end
    end
  end

  // two decoded-line slots
  logic [1:0]        slot_valid;
  logic [1:0][255:0] slot_data;
  logic [1:0][7:0]   slot_uncorrectable;
  logic [1:0]        slot_corrected;
  logic [1:0]        slot_return;
  logic [1:0][7:0]   slot_id;
  logic [1:0][2:0]   slot_merge_index;
  logic              slot_write_pointer;
  logic              slot_read_pointer;
  logic [1:0]        word;
  logic              slot_done;
  logic              line_written;
  logic [5:0]        return_slot;
  logic [6:0]        ret_head_binary;

  assign slot_done = slot_valid[slot_read_pointer] & (!slot_return[slot_read_pointer] | (word == 2'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid         <= '0;
      slot_write_pointer <= 1'b0;
      slot_read_pointer  <= 1'b0;
      word               <= 2'd0;
    end else if (link_clear) begin
      slot_valid         <= '0;
      slot_write_pointer <= 1'b0;
      slot_read_pointer  <= 1'b0;
      word               <= 2'd0;
    end else begin
      if (slot_done) begin
        slot_valid[slot_read_pointer] <= 1'b0;
        slot_read_pointer             <= !slot_read_pointer;
        word                          <= 2'd0;
      end else if (slot_valid[slot_read_pointer]) begin
        word <= word + 2'd1;
      end
      if (line_keep) begin
        slot_valid[slot_write_pointer] <= 1'b1;
        slot_write_pointer             <= !slot_write_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_keep) begin
      slot_data[slot_write_pointer]          <= decoded_data;
      slot_uncorrectable[slot_write_pointer] <= beat_uncorrectable;
      slot_corrected[slot_write_pointer]     <= line_corrected;
      slot_return[slot_write_pointer]        <= (tag_source[tag_read_pointer] == SOURCE_READ);
      slot_id[slot_write_pointer]            <= tag_id[tag_read_pointer];
      slot_merge_index[slot_write_pointer]   <= tag_merge_index[tag_read_pointer];
    end
  end

  // merge entries take a whole line in one cycle
  assign merge_valid         = slot_valid[slot_read_pointer] & !slot_return[slot_read_pointer] & !link_clear;
  assign merge_index         = slot_merge_index[slot_read_pointer];
  assign merge_data          = slot_data[slot_read_pointer];
  assign merge_uncorrectable = slot_uncorrectable[slot_read_pointer];
  assign merge_corrected     = slot_corrected[slot_read_pointer];

  // return SRAM words: beats 0 to 2, beats 3 to 5, beats 6 and 7 with the meta word
  logic [255:0] return_data;
  logic [31:0]  return_meta;
  logic [7:0]   return_address;

  assign return_data    = slot_data[slot_read_pointer];
  assign return_meta    = {16'd0, slot_uncorrectable[slot_read_pointer], slot_id[slot_read_pointer]};
  assign return_address = {1'b0, return_slot, 1'b0} + {2'b00, return_slot} + {6'd0, word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_write_en   <= 3'd0;
      ret_write_addr <= '0;
      ret_write_data <= '0;
      line_written   <= 1'b0;
    end else begin
      ret_write_en   <= {3{slot_valid[slot_read_pointer] & slot_return[slot_read_pointer] & !link_clear}};
      ret_write_addr <= {3{return_address}};
      line_written   <= slot_valid[slot_read_pointer] & slot_return[slot_read_pointer] & (word == 2'd2) & !link_clear;
      case (word)
        2'd0:    ret_write_data <= {return_data[95:64], return_data[63:32], return_data[31:0]};
        2'd1:    ret_write_data <= {return_data[191:160], return_data[159:128], return_data[127:96]};
        default: ret_write_data <= {return_meta, return_data[255:224], return_data[223:192]};
      endcase
    end
  end

  // the line is published on the edge that writes its third word, one
  // edge after the writer has moved on to the next slot address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_head_binary <= 7'd0;
      ret_head_gray   <= 7'd0;
    end else if (link_clear) begin
      ret_head_binary <= 7'd0;
      ret_head_gray   <= 7'd0;
    end else if (line_written) begin
      ret_head_binary <= ret_head_binary + 7'd1;
      ret_head_gray   <= (ret_head_binary + 7'd1) ^ ((ret_head_binary + 7'd1) >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_slot <= 6'd0;
    end else if (link_clear) begin
      return_slot <= 6'd0;
    end else if (slot_valid[slot_read_pointer] & slot_return[slot_read_pointer] & (word == 2'd2)) begin
      return_slot <= return_slot + 6'd1;
    end
  end

endmodule
