// Feedback receive: pin registers on fb_clk, reset handshake and the elastic FIFO into the core domain.
module dpd_fb_rx (
    input  logic        fb_clk,
    input  logic [55:0] fb_data,
    input  logic        fb_valid,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        fb_reset,
    output logic [55:0] fb_word,
    output logic        fb_word_valid,
    output logic        fb_word_read,
    output logic        link_up,
    output logic [3:0]  fill,
    output logic        slip,
    output logic        overflow,
    output logic        underflow
);

  localparam logic [3:0] START_FILL = 4'd4;
  localparam logic [3:0] LOWEST_FILL = 4'd2;
  localparam logic [3:0] HIGHEST_FILL = 4'd6;
  localparam logic [3:0] FULL_FILL = 4'd6;

  typedef enum logic [1:0] {
    REQUEST,
    RELEASE,
    WAIT_FILL,
    UP
  } link_state_t;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // FEEDBACK DOMAIN
  logic [55:0] pin_data;
  logic        pin_valid;
  logic        request;
  logic        feedback_in_reset;
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_next;
  logic [7:0][56:0] storage;

  always_ff @(posedge fb_clk) begin
    pin_data  <= fb_data;
    pin_valid <= fb_valid;
  end

  // The feedback domain has no reset of its own. It stays in reset while the
  // synchronized request is high, and that same flop is the acknowledge.
  dpd_sync #(
      .WIDTH(1)
  ) u_request_sync (
      .clk  (fb_clk),
      .rst_n(1'b1),
      .d    (request),
      .q    (feedback_in_reset)
  );

  assign write_next = write_binary + 4'd1;

  always_ff @(posedge fb_clk) begin
    if (feedback_in_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  // FIFO WORDS
  // Each word has two clock gates, of 29 and 28 flip-flops, which open in the
  // cycle that writes the word. They are also open during the reset, when every
  // word takes the pins. No word written then is read, because the read side
  // restarts only after the acknowledge has fallen.
  for (genvar word = 0; word < 8; word++) begin : g_word
    logic write_word;
    logic low_clk;
    logic high_clk;

    assign write_word = (write_binary[2:0] == 3'(word)) | feedback_in_reset;

    dpd_clock_gate u_low_gate (
        .clk        (fb_clk),
        .enable     (write_word),
        .test_enable(scan_en),
        .gclk       (low_clk)
    );

    dpd_clock_gate u_high_gate (
        .clk        (fb_clk),
        .enable     (write_word),
        .test_enable(scan_en),
        .gclk       (high_clk)
    );

    always_ff @(posedge low_clk) begin
      storage[word][28:0] <= pin_data[28:0];
    end

    always_ff @(posedge high_clk) begin
      storage[word][56:29] <= {pin_valid, pin_data[55:29]};
    end
  end

  // CORE DOMAIN
  link_state_t state;
  logic        acknowledge;
  logic [3:0]  write_gray_synced;
  logic [3:0]  read_pointer;
  logic [3:0]  fill_now;
  logic        filling;
  logic        read_now;
  logic        fill_outside;
  logic        full_now;
  logic        empty_read;
  logic        slip_again;
  logic [56:0] read_entry;

  dpd_sync #(
      .WIDTH(1)
  ) u_acknowledge_sync (
      .clk  (clk),
      .rst_n(1'b1),
      .d    (feedback_in_reset),
      .q    (acknowledge)
  );

  dpd_sync #(
      .WIDTH(4)
  ) u_write_pointer_sync (
      .clk  (clk),
      .rst_n(1'b1),
      .d    (write_gray),
      .q    (write_gray_synced)
  );

  // FILL AND EVENTS
  assign fill_now = gray_to_binary(write_gray_synced) - read_pointer;
  assign filling = (state == WAIT_FILL) | (state == UP);
  assign read_now = (state == UP) | ((state == WAIT_FILL) & (fill_now >= START_FILL));
  assign fill_outside = (fill_now < LOWEST_FILL) | (fill_now > HIGHEST_FILL);
  assign full_now = (state == UP) & (fill_now >= FULL_FILL);
  assign empty_read = (state == UP) & (fill_now == 4'd0);

  // A fill that stays outside the window does not return by itself, so a second
  // cycle outside in a row resets the link, which starts again at half full. A
  // single cycle outside, from a pointer that the synchronizer passes a cycle
  // late, only raises SLIP.
  assign slip_again = (state == UP) & fill_outside & slip;

  // LINK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= REQUEST;
      request <= 1'b1;
    end else if (fb_reset) begin
      state   <= REQUEST;
      request <= 1'b1;
    end else begin
      case (state)
        REQUEST: begin
          if (acknowledge) begin
            state   <= RELEASE;
            request <= 1'b0;
          end
        end
        RELEASE: begin
          if (!acknowledge) begin
            state <= WAIT_FILL;
          end
        end
        WAIT_FILL: begin
          if (fill_now >= START_FILL) begin
            state <= UP;
          end
        end
        default: begin
          if (full_now | empty_read | slip_again) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end
      endcase
    end
  end

  // READ SIDE
  always_ff @(posedge clk) begin
    if (!rst_n || !filling) begin
      read_pointer <= '0;
    end else if (read_now) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  // An entry is read only after the synchronized write pointer has passed
  // it, so it has been stable for at least one core cycle.
  assign read_entry = storage[read_pointer[2:0]];

  always_ff @(posedge clk) begin
    if (read_now) begin
      fb_word       <= read_entry[55:0];
      fb_word_valid <= read_entry[56];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_word_read <= 1'b0;
      slip         <= 1'b0;
      overflow     <= 1'b0;
      underflow    <= 1'b0;
      fill         <= '0;
    end else begin
      fb_word_read <= read_now;
      slip         <= (state == UP) & fill_outside;
      overflow     <= full_now;
      underflow    <= empty_read;
      fill         <= filling ? fill_now : 4'd0;
    end
  end

  assign link_up = (state == UP);

endmodule
