localparam int MAX_CODEWORDS = 256;
localparam int MAX_BEATS = 8192;
localparam int MAX_WORDS = 2048;

// codewords and stray groups in file order
int item_count = 0;
bit item_stray[MAX_CODEWORDS];
int item_log2n[MAX_CODEWORDS];
int item_payload[MAX_CODEWORDS];
logic [15:0] item_rnti[MAX_CODEWORDS];
bit item_dci[MAX_CODEWORDS];
int item_delay[MAX_CODEWORDS];
logic [31:0] item_status[MAX_CODEWORDS];
int item_words[MAX_CODEWORDS];
int item_word_start[MAX_CODEWORDS];
int item_beats[MAX_CODEWORDS];
int item_beat_start[MAX_CODEWORDS];

logic [47:0] beat_llr[MAX_BEATS];
logic [7:0] beat_frozen[MAX_BEATS];
int beat_count = 0;

logic [31:0] word_data[MAX_WORDS];
int word_count = 0;

bit totals_given = 1'b0;
int unsigned total_count[5];

function automatic bit blank_line(string line);
  for (int i = 0; i < line.len(); i++) begin
    if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 1'b0;
  end
  return 1'b1;
endfunction

task automatic load_cases(string name);
  string path;
  string line;
  int file;
  int line_number = 0;
  int fields;
  int current = -1;
  int stray_item = -1;
  logic [63:0] value[7];

  path = {"tests/cases/", name, ".txt"};
  file = $fopen(path, "r");
  if (file == 0) fail({"cannot open ", path});

  while (!$feof(file)) begin
    line = "";
    if ($fgets(line, file) == 0) break;
    line_number++;
    if (blank_line(line) || line[0] == "#") continue;

    case (line[0])
      "C": begin
        if (current >= 0) fail($sformatf("%s:%0d: codeword without E", path, line_number));
        if (item_count == MAX_CODEWORDS) fail($sformatf("%s: too many codewords", path));
        fields = $sscanf(line, "C %h %h %h %h %d %h %d", value[0], value[1], value[2], value[3], value[4], value[5], value[6]);
        if (fields != 7) fail($sformatf("%s:%0d: bad C line", path, line_number));
        current = item_count;
        item_count++;
        stray_item = -1;
        item_stray[current] = 1'b0;
        item_log2n[current] = int'(value[0]);
        item_payload[current] = int'(value[1]);
        item_rnti[current] = value[2][15:0];
        item_dci[current] = value[3][0];
        item_delay[current] = int'(value[4]);
        item_status[current] = value[5][31:0];
        item_words[current] = int'(value[6]);
        item_word_start[current] = word_count;
        item_beats[current] = 0;
        item_beat_start[current] = beat_count;
      end

      "B", "S": begin
        if (beat_count == MAX_BEATS) fail($sformatf("%s: too many beats", path));
        if (line[0] == "B") fields = $sscanf(line, "B %h %h", value[0], value[1]);
        else fields = $sscanf(line, "S %h %h", value[0], value[1]);
        if (fields != 2) fail($sformatf("%s:%0d: bad beat line", path, line_number));
        if (line[0] == "B" && current < 0) fail($sformatf("%s:%0d: B outside a codeword", path, line_number));
        if (line[0] == "S" && current >= 0) fail($sformatf("%s:%0d: S inside a codeword", path, line_number));
        if (line[0] == "S" && stray_item < 0) begin
          if (item_count == MAX_CODEWORDS) fail($sformatf("%s: too many codewords", path));
          stray_item = item_count;
          item_count++;
          item_stray[stray_item] = 1'b1;
          item_delay[stray_item] = 0;
          item_words[stray_item] = 0;
          item_beats[stray_item] = 0;
          item_beat_start[stray_item] = beat_count;
        end
        beat_llr[beat_count] = value[0][47:0];
        beat_frozen[beat_count] = value[1][7:0];
        beat_count++;
        if (line[0] == "B") item_beats[current]++;
        else item_beats[stray_item]++;
      end

      "P": begin
        if (current < 0) fail($sformatf("%s:%0d: P outside a codeword", path, line_number));
        if (word_count == MAX_WORDS) fail($sformatf("%s: too many payload words", path));
        fields = $sscanf(line, "P %h", value[0]);
        if (fields != 1) fail($sformatf("%s:%0d: bad P line", path, line_number));
        word_data[word_count] = value[0][31:0];
        word_count++;
      end

      "E": begin
        if (current < 0) fail($sformatf("%s:%0d: E outside a codeword", path, line_number));
        if (word_count - item_word_start[current] != item_words[current])
          fail($sformatf("%s:%0d: payload word count differs from the C line", path, line_number));
        if (item_beats[current] == 0) fail($sformatf("%s:%0d: codeword without beats", path, line_number));
        current = -1;
      end

      "T": begin
        fields = $sscanf(line, "T %d %d %d %d %d", value[0], value[1], value[2], value[3], value[4]);
        if (fields != 5) fail($sformatf("%s:%0d: bad T line", path, line_number));
        for (int i = 0; i < 5; i++) total_count[i] = value[i][31:0];
        totals_given = 1'b1;
      end

      default: fail($sformatf("%s:%0d: unknown line", path, line_number));
    endcase
  end
  $fclose(file);

  if (current >= 0) fail({path, ": last codeword without E"});
  if (item_count == 0) fail({path, ": no codewords"});
endtask
