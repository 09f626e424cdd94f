# Layout settings that route above the partition's layers

export MAX_ROUTING_LAYER = M7
