# laypnr wire estimates

# Price estimated wires by the extraction rules. With the platform's correlation values alone,
# placement and global-route estimates read hold at the SRAM pins and ports 0.2 ns worse or better
# than the extracted layout does, so repair padded the wrong ends.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
