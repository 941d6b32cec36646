`timescale 1ns/1ps

package mbist_fault_pkg;

  localparam int FILES = 12;

  // the memory test's March C- and its edges
  localparam int WORDS = 128;
  localparam int BACKGROUNDS = 7;
  localparam int ELEMENTS = 6;
  localparam int BACKGROUND_EDGES = 1281;
  localparam int GROUP_EDGES = 8967;
  localparam logic [63:0] BACKGROUND[BACKGROUNDS] = '{
    64'h0000_0000_0000_0000,
    64'h5555_5555_5555_5555,
    64'h3333_3333_3333_3333,
    64'h0F0F_0F0F_0F0F_0F0F,
    64'h00FF_00FF_00FF_00FF,
    64'h0000_FFFF_0000_FFFF,
    64'h0000_0000_FFFF_FFFF
  };

  function automatic bit element_falling(int element);
    return element >= 3;
  endfunction

  function automatic bit element_reads(int element);
    return element != 0;
  endfunction

  function automatic bit element_writes(int element);
    return element != 5;
  endfunction

  function automatic bit element_read_one(int element);
    return element == 2 || element == 4;
  endfunction

  function automatic bit element_write_one(int element);
    return element == 1 || element == 3;
  endfunction

  function automatic int element_edges(int element);
    if (!element_reads(element)) begin
      return WORDS;
    end
    return element_writes(element) ? 2 * WORDS : WORDS + 1;
  endfunction

  // the read and write of edge offset of a group, with the word written
  typedef struct {
    bit          read;
    bit          write;
    int          address;
    logic [63:0] data;
    int          background;
    int          element;
  } access_t;

  function automatic access_t scheduled(int offset);
    access_t access;
    int step;
    int word;
    access = '{read: 1'b0, write: 1'b0, address: 0, data: '0, background: 0, element: 0};
    if (offset < 0 || offset >= GROUP_EDGES) begin
      return access;
    end
    access.background = offset / BACKGROUND_EDGES;
    step = offset % BACKGROUND_EDGES;
    while (step >= element_edges(access.element)) begin
      step -= element_edges(access.element);
      access.element++;
    end
    if (!element_reads(access.element)) begin
      word = step;
      access.write = 1'b1;
    end else if (!element_writes(access.element)) begin
      word = step;
      access.read = step < WORDS;
    end else begin
      word = step / 2;
      access.read = step % 2 == 0;
      access.write = step % 2 == 1;
    end
    access.address = element_falling(access.element) ? WORDS - 1 - word : word;
    access.data = element_write_one(access.element) ? ~BACKGROUND[access.background] : BACKGROUND[access.background];
    return access;
  endfunction

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_TRANSITION,
    FAULT_ALIAS_WRITE,
    FAULT_ALIAS_READ,
    FAULT_COUPLING,
    FAULT_READ_PORT,
    FAULT_WRITE_PORT
  } fault_kind_t;

  // coupling effects on the victim bit
  localparam int EFFECT_FORCE_0 = 0;
  localparam int EFFECT_FORCE_1 = 1;
  localparam int EFFECT_INVERT = 2;

  // word is the cell's word, the aggressor of a coupling or the address whose decoder
  // also selects other; value is the stuck value, the value a transition fails to
  // reach, or a coupling's effect; rising selects the aggressor's transition. A
  // second file, where given, holds the same fault at its own word and bit.
  typedef struct {
    fault_kind_t kind;
    int          file;
    int          word;
    int          bit_index;
    int          value;
    int          other;
    bit          rising;
    int          second_file;
    int          second_word;
    int          second_bit;
  } fault_t;

  // the fault as the cells of one file hold it
  function automatic fault_t fault_of_file(fault_t fault, int file);
    fault_t own;
    own = fault;
    own.second_file = -1;
    if (fault.second_file == file && fault.kind != FAULT_NONE) begin
      own.file = file;
      own.word = fault.second_word;
      own.bit_index = fault.second_bit;
    end else if (fault.file != file) begin
      own.kind = FAULT_NONE;
    end
    return own;
  endfunction

  fault_t planted = '{kind: FAULT_NONE, file: -1, word: 0, bit_index: 0, value: 0, other: 0, rising: 1'b0,
                     second_file: -1, second_word: 0, second_bit: 0};
  int plant_count = 0;

  // accesses seen at each file's ports, for the bench's own checks
  int reads[FILES];
  int writes[FILES];
  int collisions[FILES];
  int first_access[FILES];
  int last_access[FILES];
  int access_edge;

  // the register file models that took each number
  int file_claims[FILES];
  string file_paths[FILES];

  // accesses of a memory test held against the schedule, counted from each file's
  // first access
  bit schedule_check;
  int schedule_errors[FILES];
  string schedule_first[FILES];

  function automatic void check_access(int file, bit write, int address, logic [63:0] data, logic [63:0] mask);
    access_t access;
    string problem;
    if (!schedule_check) begin
      return;
    end
    access = scheduled(access_edge - first_access[file]);
    problem = "";
    if (write && (!access.write || address != access.address || data !== access.data || mask !== '1)) begin
      problem = $sformatf("write of 0x%016h mask 0x%016h to word %0d", data, mask, address);
    end else if (!write && (!access.read || address != access.address)) begin
      problem = $sformatf("read of word %0d", address);
    end
    if (problem != "") begin
      if (schedule_errors[file] == 0) begin
        schedule_first[file] = $sformatf("%s at group edge %0d, where the schedule has %s", problem,
                                         access_edge - first_access[file],
                                         access.read ? $sformatf("a read of word %0d", access.address) :
                                         access.write ? $sformatf("a write of word %0d", access.address) :
                                         "no access");
      end
      schedule_errors[file]++;
    end
  endfunction

  function automatic void clear_access_counts();
    for (int file = 0; file < FILES; file++) begin
      reads[file] = 0;
      writes[file] = 0;
      collisions[file] = 0;
      first_access[file] = -1;
      last_access[file] = -1;
      schedule_errors[file] = 0;
      schedule_first[file] = "";
    end
  endfunction

  function automatic void plant(fault_t fault);
    planted = fault;
    plant_count++;
  endfunction

  function automatic string fault_text(fault_t fault);
    if (fault.second_file >= 0 && fault.kind != FAULT_NONE) begin
      return $sformatf("%s, and in file %0d at word %0d bit %0d", single_fault_text(fault_of_file(fault, fault.file)),
                       fault.second_file, fault.second_word, fault.second_bit);
    end
    return single_fault_text(fault);
  endfunction

  // one file's fault, apart from the second file, since the bench's other
  // simulator takes no recursive function
  function automatic string single_fault_text(fault_t fault);
    case (fault.kind)
      FAULT_NONE: return "no fault";
      FAULT_STUCK: return $sformatf("file %0d word %0d bit %0d stuck at %0d", fault.file, fault.word, fault.bit_index,
                                    fault.value);
      FAULT_TRANSITION: return $sformatf("file %0d word %0d bit %0d fails to %s", fault.file, fault.word,
                                         fault.bit_index, fault.value ? "rise" : "fall");
      FAULT_ALIAS_WRITE: return $sformatf("file %0d writes to word %0d also write word %0d", fault.file, fault.word,
                                          fault.other);
      FAULT_ALIAS_READ: return $sformatf("file %0d reads of word %0d return word %0d", fault.file, fault.word,
                                         fault.other);
      FAULT_COUPLING: begin
        string effect;
        effect = fault.value == EFFECT_INVERT ? "inverts" : $sformatf("forces %0d in", fault.value);
        return $sformatf("file %0d word %0d bit %0d %s %s the same bit of word %0d", fault.file, fault.word,
                         fault.bit_index, fault.rising ? "rising" : "falling", effect, fault.word + 1);
      end
      FAULT_READ_PORT: return $sformatf("file %0d read data bit %0d stuck at %0d", fault.file, fault.bit_index,
                                        fault.value);
      FAULT_WRITE_PORT: return $sformatf("file %0d write data bit %0d stuck at %0d", fault.file, fault.bit_index,
                                         fault.value);
      default: return "bad fault";
    endcase
  endfunction

  // the file's data as it reaches the cells of a write, and as a read returns it
  function automatic logic [63:0] written_word(fault_t fault, int address, logic [63:0] data, logic [63:0] old);
    logic [63:0] word;
    word = data;
    if (fault.kind == FAULT_WRITE_PORT) begin
      word[fault.bit_index] = 1'(fault.value);
    end
    if (address == fault.word && fault.kind == FAULT_TRANSITION && old[fault.bit_index] !== word[fault.bit_index] &&
        word[fault.bit_index] === 1'(fault.value)) begin
      word[fault.bit_index] = old[fault.bit_index];
    end
    if (address == fault.word && fault.kind == FAULT_STUCK) begin
      word[fault.bit_index] = 1'(fault.value);
    end
    return word;
  endfunction

  function automatic logic [63:0] read_word(fault_t fault, logic [63:0] data);
    logic [63:0] word;
    word = data;
    if (fault.kind == FAULT_READ_PORT) begin
      word[fault.bit_index] = 1'(fault.value);
    end
    return word;
  endfunction

  // the word whose cells a read of address reaches
  function automatic int read_target(fault_t fault, int address);
    if (fault.kind == FAULT_ALIAS_READ && address == fault.word) begin
      return fault.other;
    end
    return address;
  endfunction

  // a write that moves the aggressor bit the planted way
  function automatic bit couples(fault_t fault, int address, logic [63:0] old, logic [63:0] word);
    return fault.kind == FAULT_COUPLING && address == fault.word && fault.word < 127 &&
           old[fault.bit_index] !== word[fault.bit_index] && word[fault.bit_index] === fault.rising;
  endfunction

  function automatic logic coupled_bit(fault_t fault, logic victim);
    return fault.value == EFFECT_INVERT ? ~victim : 1'(fault.value);
  endfunction

endpackage
