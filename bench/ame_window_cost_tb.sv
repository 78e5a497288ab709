// Awka-AME window-to-cost times

module ame_window_cost_tb;
  ame_tb bench ();

  longint cycle = 0;
  longint window_cycles [$];
  int window_seqs [$];
  int cus_timed = 0;
  int unpaired = 0;

  // Time each CU at the ports: the first beat of its window as it moves, and
  // its cost beat as it moves, in edges of clk from the start
  always @(posedge bench.clk) begin
    cycle++;
    if (bench.ref_valid === 1'b1 && bench.ref_ready === 1'b1 && bench.ref_data[15] === 1'b1) begin
      window_cycles.push_back(cycle);
      window_seqs.push_back(int'(bench.ref_data[14:11]));
    end
    if (bench.res_valid === 1'b1 && bench.res_ready === 1'b1 && bench.res_data[63] === 1'b1) begin
      if (window_cycles.size() == 0) begin
        $display("WINDOW_COST unpaired cost beat of seq %0d at cycle %0d", bench.res_data[62:59], cycle);
        unpaired++;
      end else if (window_seqs[0] != int'(bench.res_data[62:59])) begin
        $display("WINDOW_COST unpaired cost beat of seq %0d at cycle %0d, the oldest window is of seq %0d",
                 bench.res_data[62:59], cycle, window_seqs[0]);
        unpaired++;
      end else begin
        $display("WINDOW_COST cu %0d seq %0d window %0d cost %0d", cus_timed, window_seqs[0], window_cycles[0], cycle);
        void'(window_cycles.pop_front());
        void'(window_seqs.pop_front());
        cus_timed++;
      end
    end
  end

  // Count what was timed, for the check to hold against the lines
  final
    $display("WINDOW_COST end: %0d CUs timed, %0d cost beats unpaired, %0d windows open", cus_timed, unpaired,
             window_cycles.size());

endmodule
