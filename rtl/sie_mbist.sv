module sie_mbist (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             start,

  output logic             busy,
  output logic             done,
  output logic             fail,
  output logic [11:0]      failed,
  output logic             record_valid,
  output logic [6:0]       record_address,
  output logic [5:0]       record_bit,
  output logic [3:0]       record_file,
  output logic [2:0]       record_background,
  output logic [2:0]       record_element,

  output logic [2:0]       group_select,
  output logic             read_enable,
  output logic [6:0]       read_addr,
  output logic             write_enable,
  output logic [6:0]       write_addr,
  output logic [63:0]      write_data,
  output logic [63:0]      expected_data,
  output logic             compare,
  input  logic [11:0]      compare_fail,
  input  logic [11:0][5:0] compare_bit
);

  localparam int FILES = 12;
  localparam int GROUP_FILES = 4;
  localparam logic [1:0] LAST_GROUP = 2'd2;
  localparam logic [2:0] LAST_BACKGROUND = 3'd6;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // data backgrounds, the word written as 0
  function automatic logic [63:0] pattern(input logic [2:0] index);
    case (index)
      3'd1:    return 64'h5555_5555_5555_5555;
      3'd2:    return 64'h3333_3333_3333_3333;
      3'd3:    return 64'h0F0F_0F0F_0F0F_0F0F;
      3'd4:    return 64'h00FF_00FF_00FF_00FF;
      3'd5:    return 64'h0000_FFFF_0000_FFFF;
      3'd6:    return 64'h0000_0000_FFFF_FFFF;
      default: return 64'h0000_0000_0000_0000;
    endcase
  endfunction

  // the gate is open in reset, while a start is taken and while a test runs
  logic gated_clk;

  sie_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_reset | start | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // position of the next operation
  logic       running;
  logic [1:0] group;
  logic [2:0] background;
  logic [2:0] element;
  logic [7:0] step;
  logic       issue;
  logic       element_end;
  logic       background_end;
  logic       group_end;
  logic       test_end;

  assign issue = ~core_reset & (start | running);

  // Element 0 writes a word at every step and elements 1 to 4 take two steps a
  // word, so that each word is read after the write of the word before it.
  // Element 5 reads a word at every step, and its last step waits for the last
  // compare.
  always_comb begin
    case (element)
      3'd0:         element_end = step == 8'd127;
      LAST_ELEMENT: element_end = step == 8'd128;
      default:      element_end = step == 8'd255;
    endcase
  end

  assign background_end = element_end & (element == LAST_ELEMENT);
  assign group_end = background_end & (background == LAST_BACKGROUND);
  assign test_end = group_end & (group == LAST_GROUP);

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      running <= 1'b0;
      group <= '0;
      background <= '0;
      element <= '0;
      step <= '0;
    end else if (issue) begin
      running <= ~test_end;
      step <= element_end ? 8'd0 : step + 8'd1;
      if (element_end) begin
        element <= (element == LAST_ELEMENT) ? 3'd0 : element + 3'd1;
      end
      if (background_end) begin
        background <= (background == LAST_BACKGROUND) ? 3'd0 : background + 3'd1;
      end
      if (group_end) begin
        group <= (group == LAST_GROUP) ? 2'd0 : group + 2'd1;
      end
    end
  end

  // March C-. Element 0 writes, elements 1 to 4 read a word and write it back
  // at the next step, and element 5 reads. Elements 3 to 5 run from the top
  // address down.
  logic        falling;
  logic        read_write;
  logic        step_reads;
  logic        step_writes;
  logic [6:0]  word;
  logic [6:0]  address;
  logic [63:0] background_word;

  assign falling = element >= 3'd3;
  assign read_write = (element != 3'd0) & (element != LAST_ELEMENT);
  assign step_reads = read_write ? ~step[0] : (element == LAST_ELEMENT) & ~step[7];
  assign step_writes = read_write ? step[0] : (element == 3'd0);
  assign word = read_write ? step[7:1] : step[6:0];
  assign address = word ^ {7{falling}};

  assign background_word = pattern(background);

  // test bus to every register file, with the complement written by elements
  // 1 and 3
  logic [1:0] bus_group;
  logic [2:0] bus_background;
  logic [2:0] bus_element;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      group_select <= '0;
      read_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      group_select <= issue ? (3'd1 << group) : 3'd0;
      read_enable <= issue & step_reads;
      write_enable <= issue & step_writes;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_addr <= address;
    write_data <= (issue & step_writes) ? (background_word ^ {64{element[0]}}) : 64'd0;
    bus_group <= group;
    bus_background <= background;
    bus_element <= element;
  end

  // one address serves both ports, since a word is read and written at
  // different steps
  assign write_addr = read_addr;

  // compare stage, as the read data leaves the register files, with the
  // complement expected by elements 2 and 4
  logic [63:0] expected_word;
  logic [6:0]  compare_address;
  logic [1:0]  compare_group;
  logic [2:0]  compare_background;
  logic [2:0]  compare_element;

  assign expected_word = pattern(bus_background);

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      compare <= 1'b0;
    end else begin
      compare <= read_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    expected_data <= expected_word ^ {64{~bus_element[0]}};
    compare_address <= read_addr;
    compare_group <= bus_group;
    compare_background <= bus_background;
    compare_element <= bus_element;
  end

  // result stage, as the comparators' flags are registered
  logic       result_valid;
  logic [6:0] result_address;
  logic [1:0] result_group;
  logic [2:0] result_background;
  logic [2:0] result_element;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= compare;
    end
  end

  always_ff @(posedge gated_clk) begin
    result_address <= compare_address;
    result_group <= compare_group;
    result_background <= compare_background;
    result_element <= compare_element;
  end

  // failures of the group under test, lowest file first
  logic [FILES-1:0] file_fail;
  logic [3:0]       first_file;

  always_comb begin
    for (int f = 0; f < FILES; f++) begin
      file_fail[f] = result_valid & (result_group == 2'(f / GROUP_FILES)) & compare_fail[f];
    end
  end

  always_comb begin
    first_file = '0;
    for (int f = FILES - 1; f >= 0; f--) begin
      if (file_fail[f]) begin
        first_file = 4'(f);
      end
    end
  end

  // results, cleared as a test starts
  always_ff @(posedge gated_clk) begin
    if (core_reset | start) begin
      failed <= '0;
      record_valid <= 1'b0;
      record_address <= '0;
      record_bit <= '0;
      record_file <= '0;
      record_background <= '0;
      record_element <= '0;
    end else begin
      failed <= failed | file_fail;
      if (~record_valid & (|file_fail)) begin
        record_valid <= 1'b1;
        record_address <= result_address;
        record_bit <= compare_bit[first_file];
        record_file <= first_file;
        record_background <= result_background;
        record_element <= result_element;
      end
    end
  end

  assign fail = |failed;

  // BUSY ends at the edge that records the last compare
  logic started;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      busy <= 1'b0;
      started <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      started <= 1'b1;
    end else begin
      busy <= running | read_enable | write_enable | compare;
    end
  end

  assign done = started & ~busy;

endmodule
