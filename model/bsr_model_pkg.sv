// Reference model of the slice
package bsr_model_pkg;

  localparam int PARTITIONS = 4;
  localparam int ANTENNAS = 16;
  localparam int SUBCARRIERS = 12;
  localparam int BEAMS = 32;
  localparam int RB_INDICES = 24;
  localparam int LISTED_BEAMS = 8;
  localparam int PACKET_BEATS = 58;
  localparam int SECTION_BEATS = 30;
  localparam int CODEBOOK_WORDS = 128;

  typedef logic [63:0] beat_t;

  // Decompress one mantissa
  function automatic int decompress(int mantissa, int exponent);
    if (exponent > 7) begin
      if (mantissa == 0) return 0;
      return (mantissa < 0) ? -32768 : 32767;
    end
    return mantissa <<< exponent;
  endfunction

  // Clamp to 16 bits
  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // Round a 26-bit product to 20 bits
  function automatic int round_product(int product);
    return (product + 32) >>> 6;
  endfunction

  // Scale a 26-bit beam sum
  function automatic int beam_value(int sum, int scale);
    int rounding;
    rounding = (scale > 0) ? (1 <<< (scale - 1)) : 0;
    return sat16(longint'((sum + rounding) >>> scale));
  endfunction

  // Sign-extend a 9-bit field
  function automatic int signed9(logic [8:0] field);
    return int'($signed(field));
  endfunction

  // Sign-extend an 8-bit field
  function automatic int signed8(logic [7:0] field);
    return int'($signed(field));
  endfunction

  // Smallest block exponent for 24 values
  function automatic int block_exponent(int values[24]);
    for (int e = 0; e < 8; e++) begin
      bit fits;
      fits = 1;
      foreach (values[i]) begin
        if ((values[i] >>> e) > 255 || (values[i] >>> e) < -256) fits = 0;
      end
      if (fits) return e;
    end
    return 7;
  endfunction

  // Pack 24 mantissas into 27 bytes, most significant bit first
  function automatic void pack_mantissas(int mantissas[24], output logic [7:0] bytes[27]);
    logic [215:0] stream;
    stream = '0;
    foreach (mantissas[i]) begin
      stream[215 - 9 * i -: 9] = mantissas[i][8:0];
    end
    foreach (bytes[i]) begin
      bytes[i] = stream[215 - 8 * i -: 8];
    end
  endfunction

  // Unpack 27 bytes into 24 mantissas
  function automatic void unpack_mantissas(logic [7:0] bytes[27], output int mantissas[24]);
    logic [215:0] stream;
    foreach (bytes[i]) begin
      stream[215 - 8 * i -: 8] = bytes[i];
    end
    foreach (mantissas[i]) begin
      mantissas[i] = signed9(stream[215 - 9 * i -: 9]);
    end
  endfunction

  // Split beats into payload bytes
  function automatic logic [7:0] payload_byte(beat_t beats[$], int index);
    beat_t beat;
    beat = beats[2 + index / 8];
    return beat[8 * (index % 8) +: 8];
  endfunction

  // DFT weight of beam b for global antenna n, part 0 real, 1 imaginary
  function automatic int dft_weight(int n, int b, int part);
    real angle;
    real value;
    angle = 2.0 * 3.14159265358979 * real'((n * b) % BEAMS) / real'(BEAMS);
    value = (part == 0) ? 127.0 * $cos(angle) : 127.0 * $sin(angle);
    return int'($floor(value + 0.5));
  endfunction

  // Codebook word of partition p with the DFT weights
  function automatic logic [63:0] dft_codebook_word(int p, int word);
    logic [63:0] data;
    int group;
    int antenna;
    group = word / ANTENNAS;
    antenna = word % ANTENNAS;
    data = '0;
    for (int c = 0; c < 4; c++) begin
      int wi;
      int wq;
      wi = dft_weight(ANTENNAS * p + antenna, 4 * group + c, 0);
      wq = dft_weight(ANTENNAS * p + antenna, 4 * group + c, 1);
      data[16 * c +: 8] = wi[7:0];
      data[16 * c + 8 +: 8] = wq[7:0];
    end
    return data;
  endfunction

  // One fronthaul packet of 16 antennas
  class bsr_packet;
    logic [63:0] timestamp;
    int rb;
    int symbol;
    bit srs;
    int exponent[ANTENNAS];
    logic [3:0] exponent_high[ANTENNAS];
    int mantissa[ANTENNAS][2 * SUBCARRIERS];
    logic [63:0] header_noise;

    function new();
      timestamp = '0;
      rb = 0;
      symbol = 0;
      srs = 0;
      header_noise = '0;
      foreach (exponent[a]) begin
        exponent[a] = 0;
        exponent_high[a] = '0;
        for (int i = 0; i < 2 * SUBCARRIERS; i++) mantissa[a][i] = 0;
      end
    endfunction

    // Sample of antenna a, subcarrier k, part 0 (I) or 1 (Q)
    function int sample(int a, int k, int part);
      return decompress(mantissa[a][2 * k + part], exponent[a]);
    endfunction

    // Build the 58 beats; unnamed header bits carry noise
    function void to_beats(ref beat_t beats[$]);
      logic [7:0] payload[448];
      logic [7:0] stream_bytes[27];
      int values[24];
      beat_t beat;
      beats.delete();
      beats.push_back(timestamp);
      beat = header_noise & ~64'h1FFF;
      beat[4:0] = rb[4:0];
      beat[11:8] = symbol[3:0];
      beat[12] = srs;
      beats.push_back(beat);
      for (int a = 0; a < ANTENNAS; a++) begin
        payload[28 * a] = {exponent_high[a], exponent[a][3:0]};
        foreach (values[i]) values[i] = mantissa[a][i];
        pack_mantissas(values, stream_bytes);
        foreach (stream_bytes[i]) payload[28 * a + 1 + i] = stream_bytes[i];
      end
      for (int b = 0; b < 56; b++) begin
        for (int i = 0; i < 8; i++) beat[8 * i +: 8] = payload[8 * b + i];
        beats.push_back(beat);
      end
    endfunction

    // Parse 58 beats back into fields
    function void from_beats(beat_t beats[$]);
      logic [7:0] stream_bytes[27];
      int values[24];
      timestamp = beats[0];
      rb = int'(beats[1][4:0]);
      symbol = int'(beats[1][11:8]);
      srs = beats[1][12];
      for (int a = 0; a < ANTENNAS; a++) begin
        exponent[a] = int'(payload_byte(beats, 28 * a) & 8'h0F);
        foreach (stream_bytes[i]) stream_bytes[i] = payload_byte(beats, 28 * a + 1 + i);
        unpack_mantissas(stream_bytes, values);
        foreach (values[i]) mantissa[a][i] = values[i];
      end
    endfunction
  endclass

  // Expected and received section contents
  class bsr_section;
    logic [63:0] timestamp;
    int rb;
    int symbol;
    bit srs;
    bit list_valid;
    logic [3:0] missing;
    int beam[LISTED_BEAMS];
    int exponent[LISTED_BEAMS];
    int value[LISTED_BEAMS][2 * SUBCARRIERS];

    function void to_beats(ref beat_t beats[$]);
      logic [7:0] payload[224];
      logic [7:0] stream_bytes[27];
      int mantissas[24];
      beat_t beat;
      beats.delete();
      beats.push_back(timestamp);
      beat = '0;
      beat[4:0] = rb[4:0];
      beat[11:8] = symbol[3:0];
      beat[12] = srs;
      beat[13] = list_valid;
      beat[19:16] = missing;
      for (int j = 0; j < LISTED_BEAMS; j++) beat[24 + 5 * j +: 5] = beam[j][4:0];
      beats.push_back(beat);
      for (int j = 0; j < LISTED_BEAMS; j++) begin
        payload[28 * j] = {4'h0, exponent[j][3:0]};
        foreach (mantissas[i]) mantissas[i] = value[j][i] >>> exponent[j];
        pack_mantissas(mantissas, stream_bytes);
        foreach (stream_bytes[i]) payload[28 * j + 1 + i] = stream_bytes[i];
      end
      for (int b = 0; b < 28; b++) begin
        for (int i = 0; i < 8; i++) beat[8 * i +: 8] = payload[8 * b + i];
        beats.push_back(beat);
      end
    endfunction
  endclass

  // State of the slice that outlives one RB
  class bsr_model;
    logic [63:0] codebook[PARTITIONS][CODEBOOK_WORDS];
    int scale;
    int average_weight;
    logic [31:0] average[RB_INDICES][BEAMS];
    bit has_average[RB_INDICES];
    int list[RB_INDICES][LISTED_BEAMS];
    bit list_valid[RB_INDICES];

    function new();
      scale = 0;
      average_weight = 0;
      foreach (codebook[p, w]) codebook[p][w] = '0;
      clear_averages();
    endfunction

    function void clear_averages();
      foreach (has_average[r]) begin
        has_average[r] = 0;
        list_valid[r] = 0;
        for (int b = 0; b < BEAMS; b++) average[r][b] = '0;
        for (int j = 0; j < LISTED_BEAMS; j++) list[r][j] = j;
      end
    endfunction

    // Weight of beam b for local antenna a of partition p, part 0 real, 1 imaginary
    function int weight(int p, int a, int b, int part);
      logic [63:0] word;
      word = codebook[p][(b / 4) * ANTENNAS + a];
      return signed8(word[16 * (b % 4) + 8 * part +: 8]);
    endfunction

    // Partial sum of one partition, part 0 real, 1 imaginary
    function int partial_sum(bsr_packet packet, int p, int b, int k, int part);
      int sum;
      sum = 0;
      for (int a = 0; a < ANTENNAS; a++) begin
        int xi;
        int xq;
        int wi;
        int wq;
        int product;
        xi = packet.sample(a, k, 0);
        xq = packet.sample(a, k, 1);
        wi = weight(p, a, b, 0);
        wq = weight(p, a, b, 1);
        if (part == 0) product = xi * wi + xq * wq;
        else product = xq * wi - xi * wq;
        sum += round_product(product);
      end
      return sum;
    endfunction

    // Beam values of an RB from the partitions present
    function void beam_values(bsr_packet packets[PARTITIONS], logic [3:0] present,
                              output int values[BEAMS][2 * SUBCARRIERS]);
      for (int b = 0; b < BEAMS; b++) begin
        for (int k = 0; k < SUBCARRIERS; k++) begin
          for (int part = 0; part < 2; part++) begin
            int sum;
            sum = 0;
            for (int p = 0; p < PARTITIONS; p++) begin
              if (present[p]) sum += partial_sum(packets[p], p, b, k, part);
            end
            values[b][2 * k + part] = beam_value(sum, scale);
          end
        end
      end
    endfunction

    // Power of one beam over the RB, kept to 32 bits
    function logic [31:0] beam_power(int values[2 * SUBCARRIERS]);
      longint total;
      longint kept;
      total = 0;
      foreach (values[i]) total += longint'(values[i]) * longint'(values[i]);
      kept = (total + 4) >>> 3;
      if (kept > 64'hFFFF_FFFF) kept = 64'hFFFF_FFFF;
      return kept[31:0];
    endfunction

    // Update the averages and the list of an RB index
    function void update_average(int rb, int values[BEAMS][2 * SUBCARRIERS]);
      for (int b = 0; b < BEAMS; b++) begin
        longint power;
        longint previous;
        longint difference;
        power = longint'(beam_power(values[b]));
        previous = longint'(average[rb][b]);
        if (!has_average[rb]) begin
          average[rb][b] = power[31:0];
        end else begin
          difference = power - previous;
          average[rb][b] = 32'(previous + (difference >>> average_weight));
        end
      end
      has_average[rb] = 1;
      select_beams(rb);
    endfunction

    // Eight largest averages, ties to the lower beam
    function void select_beams(int rb);
      bit taken[BEAMS];
      foreach (taken[b]) taken[b] = 0;
      for (int j = 0; j < LISTED_BEAMS; j++) begin
        int best;
        best = -1;
        for (int b = 0; b < BEAMS; b++) begin
          if (!taken[b] && (best < 0 || average[rb][b] > average[rb][best])) best = b;
        end
        taken[best] = 1;
        list[rb][j] = best;
      end
      list_valid[rb] = 1;
    endfunction

    // Expected section of one RB; updates the averages on an SRS occasion
    function bsr_section build_section(logic [63:0] timestamp, int rb, int symbol, bit srs,
                                       bsr_packet packets[PARTITIONS], logic [3:0] missing);
      bsr_section section;
      int values[BEAMS][2 * SUBCARRIERS];
      int beam_row[24];
      section = new();
      beam_values(packets, ~missing, values);
      if (srs) update_average(rb, values);
      section.timestamp = timestamp;
      section.rb = rb;
      section.symbol = symbol;
      section.srs = srs;
      section.list_valid = list_valid[rb];
      section.missing = missing;
      for (int j = 0; j < LISTED_BEAMS; j++) begin
        section.beam[j] = list_valid[rb] ? list[rb][j] : j;
        foreach (beam_row[i]) beam_row[i] = values[section.beam[j]][i];
        section.exponent[j] = block_exponent(beam_row);
        foreach (beam_row[i]) section.value[j][i] = beam_row[i];
      end
      return section;
    endfunction
  endclass

endpackage
