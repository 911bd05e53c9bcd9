# Bad case of flow/measure/bank_power.py

`instances.tsv` holds the header and the six SRAM lines of power/instances.tsv
from the partition's sign-off run signoff-part-10 (commit `8a1ad16`), made
before the history banks had their clock gates: each history bank's macro
counts the Liberty's 2.819 mW, so with the current power.macro_mw both history
banks stand far over 1 mW and the script must fail on them.
