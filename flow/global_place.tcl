# synthesis buffers were chosen before the cells had places, so they go and repair builds them anew
remove_buffers
