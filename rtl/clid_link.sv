// Link controller

module clid_link (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        clear_active,
  input  logic [7:0]  clear_address,

  input  logic        decision_valid,
  input  logic [11:0] decision_tag,
  input  logic        decision_flagged,
  input  logic        decision_wellformed,
  input  logic        decision_tlast,
  input  logic [31:0] decision_weights,

  output logic        weight_valid,
  output logic [11:0] weight_tag,
  output logic [3:0]  weight_value,

  output logic        m_mask_valid,
  input  logic        m_mask_ready,
  output logic [63:0] m_mask_data,
  output logic [1:0]  m_mask_carrier,
  output logic [3:0]  m_mask_symbol,

  output logic        count_groups,
  output logic        count_flagged,
  output logic        count_framing,
  output logic        count_mask_drop,

  output logic        wake
);

  // Locate the counter word
  logic [8:0] decision_word;
  logic       read;

  assign decision_word = 9'(decision_tag[11:10]) * 9'd112
                       + {1'b0, decision_tag[9:6], decision_tag[5:3]};
  assign read = decision_valid & decision_wellformed;

  // Arbitrate the counter macros
  logic        write_valid;
  logic        write_select;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [1:0]  memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data [2];

  // Reads and write-backs never meet, because well-formed decisions
  // are at least 36 cycles apart. Idle address registers hold zero, and
  // the detector's clear address wraps to zero as the clear ends, so the
  // port address is a plain OR.
  assign memory_write = clear_active | write_valid;
  assign memory_address = clear_address | write_address
                        | (read ? decision_word[7:0] : 8'd0);
  assign memory_write_data = write_data;
  assign memory_enable[0] = clear_active | write_valid & ~write_select
                          | read & ~decision_word[8];
  assign memory_enable[1] = clear_active | write_valid & write_select
                          | read & decision_word[8];

  clid_sram_sp #(.WIDTH(64)) u_counter_low (
    .clk        (gclk),
    .enable     (memory_enable[0]),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data[0])
  );

  clid_sram_sp #(.WIDTH(64)) u_counter_high (
    .clk        (gclk),
    .enable     (memory_enable[1]),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data[1])
  );

  // Hold the decision during the read
  logic        lookup_valid;
  logic [11:0] lookup_tag;
  logic        lookup_flagged;
  logic        lookup_wellformed;
  logic        lookup_tlast;
  logic [31:0] lookup_table;
  logic [8:0]  lookup_word;
  logic [31:0] decision_table;

  // Tabulate the weight for every old counter value
  always_comb begin
    for (int value = 0; value < 8; value++) begin
      if (!decision_wellformed)
        decision_table[4 * value +: 4] = 4'd0;
      else if (decision_flagged)
        decision_table[4 * value +: 4] = decision_weights[4 * (value >= 5 ? 7 : value + 2) +: 4];
      else
        decision_table[4 * value +: 4] = decision_weights[4 * (value == 0 ? 0 : value - 1) +: 4];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst)
      lookup_valid <= 1'b0;
    else if (decision_valid | lookup_valid)
      lookup_valid <= decision_valid;
  end

  always_ff @(posedge gclk) begin
    if (decision_valid) begin
      lookup_tag <= decision_tag;
      lookup_flagged <= decision_flagged;
      lookup_wellformed <= decision_wellformed;
      lookup_tlast <= decision_tlast;
      lookup_table <= decision_table;
      lookup_word <= decision_word;
    end
  end

  // Step the counter, look up the weight
  logic [7:0]  read_byte [2];
  logic [63:0] read_word;
  logic [2:0]  byte_index;
  logic [2:0]  counter;
  logic [2:0]  level;
  logic [3:0]  weight;
  logic [63:0] updated_word;

  assign read_word = memory_read_data[lookup_word[8]];
  assign byte_index = lookup_tag[2:0];
  assign read_byte[0] = memory_read_data[0][8 * byte_index +: 8];
  assign read_byte[1] = memory_read_data[1][8 * byte_index +: 8];
  assign counter = read_byte[lookup_word[8]][2:0];

  always_comb begin
    if (lookup_flagged)
      level = counter >= 3'd5 ? 3'd7 : counter + 3'd2;
    else
      level = counter == 3'd0 ? 3'd0 : counter - 3'd1;
    weight = lookup_table[4 * counter +: 4];

    // Replace the counter byte
    // Select each byte at a constant offset. A part-select written at a
    // variable offset synthesizes to a shift by a negative amount, which one
    // simulator applies as no shift, so the counter lands in byte 0.
    for (int index = 0; index < 8; index++) begin
      if (byte_index == 3'(index))
        updated_word[8 * index +: 8] = {5'd0, level};
      else
        updated_word[8 * index +: 8] = read_word[8 * index +: 8];
    end
  end

  // Register the weight and the counts
  logic weight_low;
  logic weight_tlast;

  always_ff @(posedge gclk) begin
    if (rst) begin
      weight_valid <= 1'b0;
      count_groups <= 1'b0;
      count_flagged <= 1'b0;
      count_framing <= 1'b0;
    end else if (lookup_valid | weight_valid) begin
      weight_valid <= lookup_valid;
      count_groups <= lookup_valid;
      count_flagged <= lookup_valid & lookup_wellformed & lookup_flagged;
      count_framing <= lookup_valid & ~lookup_wellformed;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      weight_tag <= '0;
      weight_value <= '0;
      weight_low <= 1'b0;
      weight_tlast <= 1'b0;
    end else if (lookup_valid) begin
      weight_tag <= lookup_tag;
      weight_value <= weight;
      weight_low <= weight < 4'd8;
      weight_tlast <= lookup_tlast;
    end
  end

  // Write the counter word back
  always_ff @(posedge gclk) begin
    if (rst)
      write_valid <= 1'b0;
    else if (lookup_valid | write_valid)
      write_valid <= lookup_valid & lookup_wellformed;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_select <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else if (lookup_valid | write_valid) begin
      write_select <= lookup_word[8];
      write_address <= lookup_valid & lookup_wellformed ? lookup_word[7:0] : 8'd0;
      write_data <= updated_word;
    end
  end

  // Gather the mask
  // Send the mask one cycle after the weight leaves, so that a group
  // decided in that cycle starts the next mask.
  logic [63:0] mask;
  logic        mask_push;
  logic [1:0]  push_carrier;
  logic [3:0]  push_symbol;
  logic [63:0] mask_bit;

  assign mask_bit = weight_valid & weight_low ? 64'd1 << weight_tag[5:0] : '0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      mask <= '0;
      mask_push <= 1'b0;
    end else if (weight_valid | mask_push) begin
      mask <= (mask_push ? '0 : mask) | mask_bit;
      mask_push <= weight_valid & weight_tlast;
    end
  end

  always_ff @(posedge gclk) begin
    if (weight_valid & weight_tlast) begin
      push_carrier <= weight_tag[11:10];
      push_symbol <= weight_tag[9:6];
    end
  end

  // Buffer two masks at the port
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [1:0]  spare_carrier;
  logic [3:0]  spare_symbol;
  logic        pop;
  logic        accept;

  assign pop = m_mask_valid & m_mask_ready;
  assign accept = mask_push & (~spare_valid | pop);

  always_ff @(posedge gclk) begin
    if (rst) begin
      m_mask_valid <= 1'b0;
      m_mask_data <= '0;
      m_mask_carrier <= '0;
      m_mask_symbol <= '0;
      spare_valid <= 1'b0;
      count_mask_drop <= 1'b0;
    end else begin
      count_mask_drop <= mask_push & ~accept;
      if (pop & spare_valid) begin
        m_mask_data <= spare_data;
        m_mask_carrier <= spare_carrier;
        m_mask_symbol <= spare_symbol;
      end else if (accept & (pop | ~m_mask_valid)) begin
        m_mask_valid <= 1'b1;
        m_mask_data <= mask;
        m_mask_carrier <= push_carrier;
        m_mask_symbol <= push_symbol;
      end else if (pop) begin
        m_mask_valid <= 1'b0;
      end
      spare_valid <= accept & m_mask_valid & ~(pop & ~spare_valid)
                   | spare_valid & ~pop;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept & m_mask_valid) begin
      spare_data <= mask;
      spare_carrier <= push_carrier;
      spare_symbol <= push_symbol;
    end
  end

  // Wake on any work in flight
  assign wake = clear_active | decision_valid | lookup_valid | weight_valid
              | write_valid | mask_push | m_mask_valid | count_mask_drop;

endmodule
