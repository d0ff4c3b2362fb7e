route-29: 132 islands, stopped after the tree step
==================================================

Commit 70b2c27 sampled every row for the island cover (reach 143 um, 132
islands), so that the spare check's 150 um would hold with margin, and moved
the word gates' array clear of the islands (cts-05, Z). Its tree step's
latest tap was 4.148 ns, a packetizer tap at the south-east corner, and the
tree step's global route was 7,308 gcell edges short, most of them in the
channel between bank 1 and the assembly buffer, where the packetizer
branch's repeaters and the channel's buses meet. It was stopped there and
the 128-island cover kept (route-30).
