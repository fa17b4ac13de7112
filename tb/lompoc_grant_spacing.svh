// Round-robin spacing: other grants between two grants of one contender

class lompoc_grant_spacing;

  string  name;
  int     contenders;
  bit     counting;
  int     since [];
  bit     seen [];
  int     grants [];
  int     worst;
  int     worst_id;

  function new(string name, int contenders);
    this.name = name;
    this.contenders = contenders;
    since = new[contenders];
    seen = new[contenders];
    grants = new[contenders];
    counting = 1'b0;
    clear();
  endfunction

  function void clear();
    foreach (since[i]) begin
      since[i] = 0;
      seen[i] = 1'b0;
      grants[i] = 0;
    end
    worst = 0;
    worst_id = -1;
  endfunction

  function void start();
    clear();
    counting = 1'b1;
  endfunction

  function void note(int id);
    if (!counting)
      return;
    if (seen[id] && since[id] > worst) begin
      worst = since[id];
      worst_id = id;
    end
    foreach (since[i])
      since[i]++;
    since[id] = 0;
    seen[id] = 1'b1;
    grants[id]++;
  endfunction

  // Every contender must have been served in the window, and a contender
  // still waiting at its end counts with the grants it has waited so far
  function void stop(int limit);
    counting = 1'b0;
    foreach (since[i]) begin
      if (!seen[i])
        fail($sformatf("%s: contender %0d got no grant in the window", name, i));
      else if (since[i] > worst) begin
        worst = since[i];
        worst_id = i;
      end
    end
    if (worst > limit)
      fail($sformatf("%s: contender %0d waited through %0d grants of others, bound %0d", name, worst_id, worst, limit));
    else
      $display("%s: at most %0d grants of others between two grants (bound %0d)", name, worst, limit);
  endfunction

  function int fewest();
    int low = grants[0];
    foreach (grants[i])
      if (grants[i] < low)
        low = grants[i];
    return low;
  endfunction

  function int most();
    int high = grants[0];
    foreach (grants[i])
      if (grants[i] > high)
        high = grants[i];
    return high;
  endfunction

endclass
