// Group offsets stay inside the window, so no part-select reads past its end
always_comb begin
  assert (orig.pending_offset >= 4'd1 && orig.pending_offset <= 4'd12);
  for (int lane = 0; lane < 2; lane++) begin
    assert (orig.offset[lane] >= 4'd1 && orig.offset[lane] <= 4'd12);
  end
end
