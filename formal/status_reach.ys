# Readers of the correct stage's status_reduced in the flattened top, macros as boxes
# The only reader besides its own hold multiplexer must be the write data of read-buffer
# slice 8, and that macro may write only while the decoder's output is valid. With the
# proof of mutant_105.sby this makes the mutant equal to the design at every port.
hierarchy -top gostyn_ecc
proc
flatten
opt_clean

select -set readers w:u_decoder.u_correct.status_reduced %co1 c:* %i
select -list @readers
select -assert-count 2 @readers
select -assert-count 1 @readers c:u_read_buffer.g_slice[8].u_sram.u_array %i
select -set hold @readers t:$mux %i
select -assert-count 1 @hold
select -assert-count 1 @hold %co1 %co1 c:* %i @hold %d
select -assert-count 1 @hold %co1 %co1 c:$driver$u_decoder.u_correct.status_reduced %i

# write enable of that macro
select -assert-count 1 c:u_read_buffer.g_slice[8].u_sram.u_array %ci1:+fakeregfile_64x64[wen_in] w:u_read_buffer.g_slice[8].u_sram.array_write %i
sat -verify -ignore_unknown_cells -set u_read_buffer.g_slice[8].u_sram.array_write 1 -prove u_decoder.out_valid 1
