# The timing endpoints that the given pins reach; OpenSTA's all_fanout under the layout tool's name.
proc fanout_endpoints {pins} {
    return [get_fanout -from $pins -endpoints_only -flat]
}
