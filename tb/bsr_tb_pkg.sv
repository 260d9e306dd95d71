// Testbench transactions
package bsr_tb_pkg;

  import bsr_model_pkg::*;

  // Section fates
  typedef enum int {
    FATE_SEND,
    FATE_DROP,
    FATE_EITHER
  } fate_t;

  // Stimulus packets
  class packet_maker;

    static function int random_range(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    // Packet of random samples
    static function bsr_packet random_packet(logic [63:0] timestamp, int rb, int symbol, bit srs,
                                                int min_exponent, int max_exponent, int mantissa_limit);
      bsr_packet packet;
      packet = new();
      packet.timestamp = timestamp;
      packet.rb = rb;
      packet.symbol = symbol;
      packet.srs = srs;
      packet.header_noise = {$urandom, $urandom};
      for (int a = 0; a < ANTENNAS; a++) begin
        packet.exponent[a] = random_range(min_exponent, max_exponent);
        packet.exponent_high[a] = 4'($urandom);
        for (int i = 0; i < 2 * SUBCARRIERS; i++) begin
          packet.mantissa[a][i] = random_range(-mantissa_limit, mantissa_limit - 1);
        end
      end
      return packet;
    endfunction

    // Packet of plane waves over the 64 antennas
    static function bsr_packet plane_packet(int p, logic [63:0] timestamp, int rb, int symbol, bit srs,
                                               int beams[$], real amplitudes[$], real rotation);
      bsr_packet packet;
      packet = new();
      packet.timestamp = timestamp;
      packet.rb = rb;
      packet.symbol = symbol;
      packet.srs = srs;
      packet.header_noise = {$urandom, $urandom};
      for (int a = 0; a < ANTENNAS; a++) begin
        real component[2 * SUBCARRIERS];
        real largest;
        int e;
        largest = 0.0;
        for (int k = 0; k < SUBCARRIERS; k++) begin
          real re;
          real im;
          re = 0.0;
          im = 0.0;
          foreach (beams[w]) begin
            real angle;
            angle = 2.0 * 3.14159265358979 * real'((ANTENNAS * p + a) * beams[w]) / real'(BEAMS)
                    + 0.78539816339745 + rotation * real'(k * (w + 1));
            re += amplitudes[w] * $cos(angle);
            im += amplitudes[w] * $sin(angle);
          end
          component[2 * k] = re;
          component[2 * k + 1] = im;
          if (re > largest) largest = re;
          if (-re > largest) largest = -re;
          if (im > largest) largest = im;
          if (-im > largest) largest = -im;
        end
        e = 0;
        while (e < 7 && largest / real'(1 << e) > 255.0) e++;
        packet.exponent[a] = e;
        packet.exponent_high[a] = 4'($urandom);
        foreach (component[i]) begin
          int m;
          m = int'($floor(component[i] / real'(1 << e) + 0.5));
          if (m > 255) m = 255;
          if (m < -256) m = -256;
          packet.mantissa[a][i] = m;
        end
      end
      return packet;
    endfunction
  endclass

  // One packet or malformed burst on a port
  class port_item;
    beat_t beats[$];
    bit lasts[$];
    int entry;
    int gate;
    string label;

    function new();
      entry = -1;
      gate = 0;
      label = "";
    endfunction

    // Take the beats of a well-formed packet
    function void set_packet(bsr_packet packet);
      packet.to_beats(beats);
      lasts.delete();
      foreach (beats[i]) lasts.push_back(i == beats.size() - 1);
    endfunction
  endclass

  // One RB as the testbench expects it to be started
  class rb_entry;
    int index;
    logic [63:0] timestamp;
    int rb;
    int symbol;
    bit srs;
    bsr_packet packets[PARTITIONS];
    logic [3:0] present_required;
    logic [3:0] present_allowed;
    fate_t fate;
    int strongest[$];
    string label;

    function new(int index, logic [63:0] timestamp, int rb, int symbol, bit srs);
      this.index = index;
      this.timestamp = timestamp;
      this.rb = rb;
      this.symbol = symbol;
      this.srs = srs;
      present_required = 4'hF;
      present_allowed = 4'hF;
      fate = FATE_SEND;
      label = "";
      foreach (packets[p]) packets[p] = null;
    endfunction

    function string name();
      string text;
      text = $sformatf("RB entry %0d (rb %0d, ts 0x%0h", index, rb, timestamp);
      if (label.len() > 0) text = {text, ", ", label};
      return {text, ")"};
    endfunction
  endclass

endpackage
