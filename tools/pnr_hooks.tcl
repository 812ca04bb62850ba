# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# -max_slew sets the slew it aims at on register clock pins. Both options are
# its own, so the flow reaches them through this procedure.
proc build_clock_tree {root_buffer buffers max_skew max_slew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers \
        -max_skew $max_skew -max_slew $max_slew
}
