`timescale 1ns/1ps
interface cqm_apb_if (input logic apb_clk);
  logic        apb_rst_n;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
endinterface
