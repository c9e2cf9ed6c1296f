// =============================================================================
// rrs_tb_tracker.svh  Activation tracker reference model
// =============================================================================

class rrs_tb_tracker;

  typedef struct {
    bit          epoch;
    logic [11:0] tag;
    int          count;
  } way_t;

  typedef way_t set_t [8];

  set_t        sets [int];
  bit          epoch;
  logic [63:0] key;
  int          threshold;

  function new();
    epoch = 0;
    key = 0;
    threshold = 512;
  endfunction

  function void clear();
    sets.delete();
    epoch = 0;
    key = 0;
  endfunction

  // Flip with the sweep already finished
  function void flip(logic [63:0] next_key);
    epoch = !epoch;
    key = next_key;
    foreach (sets[s])
      for (int w = 0; w < 8; w++)
        if (sets[s][w].epoch != epoch)
          sets[s][w].count = 0;
  endfunction

  function int live_count(way_t way);
    if (way.epoch != epoch)
      return 0;
    return way.count;
  endfunction

  function int count_of(logic [4:0] bank, logic [16:0] row);
    logic [21:0] y;
    int s;
    y = hash({bank, row}, key);
    s = int'(y[9:0]);
    if (!sets.exists(s))
      return 0;
    for (int w = 0; w < 8; w++)
      if (live_count(sets[s][w]) != 0 && sets[s][w].tag == y[21:10])
        return sets[s][w].count;
    return 0;
  endfunction

  // One ACT; returns 1 when it raises a swap request
  function bit act(logic [4:0] bank, logic [16:0] row);
    logic [21:0] y;
    int s, hit, victim, lowest, count;
    set_t word;
    y = hash({bank, row}, key);
    s = int'(y[9:0]);
    if (!sets.exists(s))
      for (int w = 0; w < 8; w++) begin
        word[w].epoch = 0;
        word[w].tag = 0;
        word[w].count = 0;
      end
    else
      word = sets[s];

    hit = -1;
    for (int w = 0; w < 8; w++)
      if (hit < 0 && live_count(word[w]) != 0 && word[w].tag == y[21:10])
        hit = w;

    if (hit >= 0) begin
      victim = hit;
      count = word[hit].count + 1;
    end else begin
      victim = 0;
      lowest = live_count(word[0]);
      for (int w = 1; w < 8; w++)
        if (live_count(word[w]) < lowest) begin
          lowest = live_count(word[w]);
          victim = w;
        end
      count = lowest + 1;
    end

    word[victim].epoch = epoch;
    word[victim].tag = y[21:10];
    act = 0;
    if (count >= threshold) begin
      act = 1;
      lowest = -1;
      for (int w = 0; w < 8; w++)
        if (w != victim && (lowest < 0 || live_count(word[w]) < lowest))
          lowest = live_count(word[w]);
      count = lowest;
    end
    word[victim].count = count;
    sets[s] = word;
  endfunction

  // Whether an ACT would raise a swap request, without counting it
  function bit would_push(logic [4:0] bank, logic [16:0] row);
    logic [21:0] y;
    int s;
    bit existed;
    set_t saved;
    y = hash({bank, row}, key);
    s = int'(y[9:0]);
    existed = sets.exists(s);
    if (existed)
      saved = sets[s];
    would_push = act(bank, row);
    if (existed)
      sets[s] = saved;
    else
      sets.delete(s);
  endfunction

endclass
