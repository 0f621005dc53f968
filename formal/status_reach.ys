# Readers of the correct stage's status_reduced in the flattened top, macros as boxes
# Besides its own hold multiplexer, the only reader must be the write data register of
# read-buffer slice 8, and that register may load only while the decoder's output is
# valid. With the proof of mutant_105.sby this makes the mutant equal to the design at
# every port.
hierarchy -top gostyn_ecc
proc
flatten
opt_clean

select -set readers w:u_decoder.u_correct.status_reduced %co1 c:* %i
select -list @readers
select -assert-count 2 @readers
select -assert-count 2 @readers t:$mux %i

# write data register of slice 8
select -set write c:$driver$u_read_buffer.g_slice[8].u_sram.write_data_q %ci2 @readers %i
select -assert-count 1 @write
select -set hold @readers @write %d
select -assert-count 1 @hold %co1 %co1 c:$driver$u_decoder.u_correct.status_reduced %i

# its load enable is the decoder's output valid
select -assert-count 1 @write %ci1:+$mux[S] w:u_decoder.u_correct.out_valid %i
sat -verify -ignore_unknown_cells -set u_decoder.u_correct.out_valid 1 -prove u_decoder.out_valid 1
