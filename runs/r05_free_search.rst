R05: free-entry search in the labeling cycle
============================================

With three seed lanes and the free list of maxima entries (``fff6a71``),
the synthesis estimate missed the 8.51 ns clock by 8.86 ns::

  [FLOW-040] 71703 cells, 11557 of them registers; the clock of 8.51 ns is missed by 8.86 ns
  [FLOW-046] the latest path runs from u_labeler.held[248] to u_labeler.held[50]

The lowest-free search over the 256 held bits was written as one priority
chain in the labeling cycle, and fed the held vector's own update. The
search now runs one cycle ahead on the registered vector, as a tree of 16
groups, for both the lowest and the highest free entry. The pad takes a
searched entry that the previous pad did not take, or an entry that the
previous pad freed, so the count of free entries stays exact. At
``53b3417`` the estimate meets the clock with 0.16 ns to spare at 72,579
cells, and the labeler unit bench passes 17 of 17.
