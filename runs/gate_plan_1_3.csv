unit,gate,groups,gates,kind,enable,basis,reason
u_autocorr,lag counters,lag[*].count,80,increment,"shift_out or the lag's agree term, which becomes its increment",change,
u_autocorr,history,history,1,existing,fire,load,
u_autocorr,reach,reach,1,existing,fire or start,load,
u_autocorr,current word,cur,1,existing,load or fire,load,
u_autocorr,prefetch word,pref,1,existing,ac_rd_valid,load,
u_autocorr,bit index,bit_index,1,existing,own enable,load,
u_autocorr,fetch address,fetch_addr,1,existing,own enable,load,
u_autocorr,fetch word,fetch_word,1,existing,own enable,load,
u_autocorr,unit base,slot unit_base,1,existing,ac_start,load,
u_predict,adder tree level 1,level1,1,idle-hold,a filter pass in progress at this stage,idle,the next stage reads a stage's sums only while a pass streams through it
u_predict,adder tree level 2,level2,1,idle-hold,a filter pass in progress at this stage,idle,as for level 1
u_predict,adder tree sums,sum2 predict3,2,idle-hold,a filter pass in progress at these stages,idle,as for level 1
u_predict,selection,total_sel wrong_sel,2,idle-hold,a filter pass in progress at these stages,idle,as for level 1
u_predict,table write data,tab_wdata,1,existing,own enable,load,
u_predict,divisor,divisor,1,existing,own enable,load,
u_predict,remainder,remainder,1,existing,own enable,load,
u_predict,quotient,quotient,1,existing,own enable,load,
u_predict,table word,table_word,1,existing,own enable,load,
u_predict,bit index,bit_index,1,existing,own enable,load,
u_predict,load sum,load_sum,1,existing,own enable,load,
u_predict,symbol probability,sym_p,1,existing,own enable,load,
u_predict,fetch address,fetch_addr,1,existing,own enable,load,
u_predict,fetch word,fetch_word,1,existing,own enable,load,
u_predict,table address,tab_addr,1,existing,own enable,load,
u_predict,unit base,unit_base,1,existing,own enable,load,
u_predict,entry,entry,1,existing,own enable,load,
u_coder,FIFO entries,fifo_data,32,existing,fifo_push with the write pointer's decode,onehot,
u_coder,products,p_mult,1,existing,fifo_pop,load,
u_coder,low,low,1,existing,own enable,load,
u_coder,bit count,bits,1,existing,own enable,load,
u_coder,range,range,1,existing,own enable,load,
u_coder,flush count,ff_count,1,existing,own enable,load,
u_coder,output index,out_index,1,existing,own enable,load,
u_coder,drain count,drain_count,1,existing,own enable,load,
u_coder,pending byte,pending,1,existing,own enable,load,
u_coder,output byte 0,ob_byte0,1,existing,own enable,load,
u_coder,output byte 1,ob_byte1,1,existing,own enable,load,
u_levinson,datapath,acc_carry acc_high acc_low acc_spill op_index op_kind op_x pp_high pp_index pp_kind pp_low pp_mid prod prod_index prod_kind prod_upper tab_wdata tag_index_d1 tag_index_d2 tag_kind_d1 tag_kind_d2 update_base,1,idle-hold,the solver busy from start to done,idle,the multiply-accumulate pipeline is read only while the solver works on a channel
u_levinson,energy,energy,1,existing,own enable,load,
u_levinson,reflection,k,1,existing,own enable,load,
u_levinson,coefficient,coef_value,1,existing,own enable,load,
u_levinson,divider low sum,div_low_sum,1,existing,own enable,load,
u_levinson,quotient,quotient,1,existing,own enable,load,
u_levinson,held i,hold_i,1,existing,own enable,load,
u_levinson,held j,hold_j,1,existing,own enable,load,
u_levinson,quantizer,quant_low,1,existing,own enable,load,
u_levinson,order,order,1,existing,own enable,load,
u_levinson,m,m,1,existing,own enable,load,
u_levinson,index,idx,1,existing,own enable,load,
u_levinson,order count,order_count,1,existing,own enable,load,
u_framer,packing registers,shift0 shift1 shift2 shift3 shift4 shift5,6,existing,"the bit enable, one gate for each channel's 64 registers",load,
u_framer,ring write address,ring_wr_addr,1,existing,own enable,load,
u_framer,frame base,frame_base,1,existing,own enable,load,
u_framer,word count,word_count,1,existing,own enable,load,
u_framer,base,base,1,existing,own enable,load,
u_out_port,next word,next_word,1,existing,own enable,load,
u_out_port,word,word,1,existing,own enable,load,
u_out_port,read pointer,rd_ptr,1,existing,own enable,load,
u_out_port,byte registers,out_data out_error out_valid,1,existing,the byte phase of out_clk,load,
u_packer,table word,tab_word,1,existing,tab_rvalid,load,
u_packer,remaining,remaining,1,existing,own enable,load,
u_packer,write pointer,wr_ptr,1,existing,own enable,load,
u_packer,plain byte,plain_byte,1,existing,pk_ring_valid,load,
u_packer,accumulator,acc,1,idle-hold,the packer busy from start to done,idle,the accumulator is read only while the packer writes a frame
u_mbist,address,bist_addr,1,existing,own enable,load,
