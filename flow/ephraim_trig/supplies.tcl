# Supply pins of the cells that scan, repair and placement added
global_connect
