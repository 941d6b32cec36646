// the kit's two-port register file with the LEF's pins, holding one planted fault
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

  import mbist_fault_pkg::*;

  logic [63:0] mem [0:127];
  int file;

  // the number after name[ in the instance path, or -1
  function automatic int index_after(string path, string name);
    int position;
    int value;
    position = -1;
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (position < 0 && path.substr(i, i + name.len() - 1) == name) begin
        position = i + name.len();
      end
    end
    if (position < 0) begin
      return -1;
    end
    value = 0;
    while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
      value = 10 * value + (path[position] - "0");
      position++;
    end
    return value;
  endfunction

  // File numbers as the memory test numbers them. The generate indices are found
  // as text, which holds for the RTL's hierarchy and for a netlist's flattened,
  // escaped instance names alike.
  initial begin
    string path;
    int lane;
    int pipeline;
    int way;
    path = $sformatf("%m");
    lane = index_after(path, "gen_lane[");
    pipeline = index_after(path, "gen_probe[");
    way = index_after(path, "gen_bank[");
    if (pipeline >= 0 && way >= 0 && lane < 0) begin
      file = 4 + 4 * pipeline + way;
    end else if (lane >= 0 && pipeline < 0 && way < 0) begin
      file = lane;
    end else begin
      file = -1;
    end
    if (file < 0 || file >= FILES) begin
      $display("MBIST FAIL no register file number in %s", path);
      $fatal(1, "run stopped");
    end
    file_claims[file]++;
    file_paths[file] = path;
  end

  function automatic fault_t own_fault();
    return fault_of_file(planted, file);
  endfunction

  // a planted fault starts from a known word
  always @(plant_count) begin
    fault_t fault;
    fault = own_fault();
    if (fault.kind != FAULT_NONE) begin
      mem[fault.word] = '0;
      if (fault.kind == FAULT_STUCK) begin
        mem[fault.word][fault.bit_index] = 1'(fault.value);
      end
    end
  end

  // A read of a word written at the same edge returns an unknown word, as a
  // compliant replacement of the macro may. A coupled victim changes after the
  // read of that edge.
  always @(posedge rclk) begin
    fault_t fault;
    int target;
    if (ren_in) begin
      fault = own_fault();
      target = read_target(fault, int'(raddr_in));
      if (wen_in && (int'(waddr_in) == target || (fault.kind == FAULT_ALIAS_WRITE && int'(waddr_in) == fault.word &&
                                                   fault.other == target))) begin
        rdata_out <= 'x;
        collisions[file]++;
      end else begin
        rdata_out <= read_word(fault, mem[target]);
      end
      reads[file]++;
      if (first_access[file] < 0) begin
        first_access[file] = access_edge;
      end
      last_access[file] = access_edge;
      check_access(file, 1'b0, int'(raddr_in), '0, '0);
    end
  end

  always @(posedge wclk) begin
    fault_t fault;
    logic [63:0] old;
    logic [63:0] data;
    logic [63:0] word;
    if (wen_in) begin
      fault = own_fault();
      old = mem[waddr_in];
      data = (old & ~wmask_in) | (wdata_in & wmask_in);
      word = written_word(fault, int'(waddr_in), data, old);
      mem[waddr_in] <= word;
      if (fault.kind == FAULT_ALIAS_WRITE && int'(waddr_in) == fault.word) begin
        mem[fault.other] <= written_word(fault, fault.other, data, mem[fault.other]);
      end
      if (couples(fault, int'(waddr_in), old, word)) begin
        mem[waddr_in + 7'd1][fault.bit_index] <= coupled_bit(fault, mem[waddr_in + 7'd1][fault.bit_index]);
      end
      writes[file]++;
      if (first_access[file] < 0) begin
        first_access[file] = access_edge;
      end
      last_access[file] = access_edge;
      check_access(file, 1'b1, int'(waddr_in), wdata_in, wmask_in);
    end
  end

endmodule
