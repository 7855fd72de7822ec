# the case: miss_index compared in every cycle, not only with miss_valid
s/^      assert (!miss_valid || index_good == index_mutant);$/      assert (index_good == index_mutant);/
