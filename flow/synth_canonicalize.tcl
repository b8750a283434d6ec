# Register arrays to word flip-flops before synthesis

# Every inferred memory is mapped to flip-flops here, ahead of memory_share and opt_mem_widen.
# Those merge the words of entry_head, entry_tail, the pin table's entry_count and the lookup
# skid into wide rows, which renames their flip-flops away from the RTL's array[word][bit], and
# the sign-off comparison with the RTL then cannot pair them.
memory_collect
memory_map
