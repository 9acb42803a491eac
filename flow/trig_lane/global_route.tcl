# Global-route layers and capacity, as the placed lane was judged with

source [file join [file dirname [info script]] routing_layers.tcl]
