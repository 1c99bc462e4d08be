// OUTPUT RECORD
int unsigned checked [string];
int unsigned unknowns [string];
int first_unknown [string];
int first_bits [string];

function automatic void sample(string name, int unknown_bits);
  if (!checked.exists(name)) begin
    checked[name] = 0;
    unknowns[name] = 0;
  end
  checked[name]++;
  if (unknown_bits > 0) begin
    if (unknowns[name] == 0) begin
      first_unknown[name] = cycle;
      first_bits[name] = unknown_bits;
    end
    unknowns[name]++;
  end
endfunction

function automatic void report_outputs(string names []);
  foreach (names[index]) begin
    string name = names[index];
    if (!checked.exists(name)) begin
      $display("XCHECK PASS %s: qualified in 0 cycles", name);
    end else if (unknowns[name] == 0) begin
      $display("XCHECK PASS %s: known in %0d cycles", name, checked[name]);
    end else begin
      $display("XCHECK FAIL %s: unknown in %0d of %0d cycles, first in cycle %0d (%0d bits)", name, unknowns[name],
               checked[name], first_unknown[name], first_bits[name]);
    end
  end
endfunction
