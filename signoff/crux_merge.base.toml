design = "designs/crux_merge.json"

[files]
synth = "build/base/crux_merge/1_synth.v"
odb = "build/base/crux_merge/14_final.odb"
gds = "build/base/crux_merge/final/crux_merge.gds"

# Record bits that the merge does not take from the channels: 6:0 are reserved and zero, 18:16 carry the source,
# which the merge sets from the channel a record arrived on, and 15:14 carry the slot, which is zero in the base.
[[allow]]
what = "unread_input"
names = ["src*_data[0]", "src*_data[1]", "src*_data[2]", "src*_data[3]", "src*_data[4]", "src*_data[5]",
         "src*_data[6]", "src*_data[14]", "src*_data[15]", "src*_data[16]", "src*_data[17]", "src*_data[18]"]
reason = "reserved bits, the source field that the merge sets, and the slot field, zero in the base revision"
