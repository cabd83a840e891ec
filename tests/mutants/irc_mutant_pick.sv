// Mutant selection of the comparison bench
package irc_mutant_pick;

  // True when +mutant=NUMBER names this mutant and the caller is its instance in the mutated top
  function automatic bit on(input int number, input string path, input string target);
    int chosen;
    string tail;
    if (!$value$plusargs("mutant=%d", chosen)) begin
      return 1'b0;
    end
    if (chosen != number) begin
      return 1'b0;
    end
    tail = {".u_mutant.", target};
    if (path.len() < tail.len()) begin
      return 1'b0;
    end
    if (path.substr(path.len() - tail.len(), path.len() - 1) != tail) begin
      return 1'b0;
    end
    $display("MUTANT ACTIVE %0d %s", number, path);
    return 1'b1;
  endfunction

endpackage
