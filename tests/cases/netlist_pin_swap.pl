#!/usr/bin/perl
# perl tests/cases/netlist_pin_swap.pl PIN INSTANCE_A INSTANCE_B < IN.v > OUT.v
# swaps the nets on one pin of two instances of a flat netlist
use strict;
use warnings;

my ($pin, @names) = @ARGV;
die "usage: netlist_pin_swap.pl PIN INSTANCE_A INSTANCE_B\n" unless $pin && @names == 2;
local $/;
my $text = <STDIN>;

my @nets;
for my $name (@names) {
  my $pattern = $name =~ /^[A-Za-z_][\w\$]*$/ ? quotemeta($name) : '\\\\' . quotemeta($name) . ' ';
  my @found = $text =~ /\s$pattern\s*\([^;]*?\.\Q$pin\E\(\s*([^()]*?)\s*\)/g;
  die "netlist_pin_swap: $name has no pin $pin\n" unless @found == 1;
  push @nets, $found[0];
}
die "netlist_pin_swap: both pins are on $nets[0]\n" if $nets[0] eq $nets[1];

for my $index (0, 1) {
  my $name = $names[$index];
  my $pattern = $name =~ /^[A-Za-z_][\w\$]*$/ ? quotemeta($name) : '\\\\' . quotemeta($name) . ' ';
  my $other = $nets[1 - $index];
  $text =~ s/(\s$pattern\s*\([^;]*?\.\Q$pin\E\()\s*[^()]*?\s*\)/$1$other)/;
}
print $text;
print STDERR "case: $pin of $names[0] on $nets[1], of $names[1] on $nets[0]\n";
