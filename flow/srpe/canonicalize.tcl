# Register arrays indexed by constants come out of the front end as memories,
# and synthesis would merge their elements into wide words under other names.
# They are mapped to plain flops here, so every register keeps its RTL name.
memory_collect
memory_map
