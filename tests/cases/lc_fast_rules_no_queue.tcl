# The cause groups without the head queue, whose endpoints must then stay unassigned
set rules [list \
    {reset inputs}          max_delay             {rst_n presetn}                  * \
    {clock crossings}       max_delay             *                                * \
    {core reset recovery}   {recovery removal}    u_rst_core.*                     * \
    {APB reset recovery}    {recovery removal}    u_rst_apb.*                      * \
    {SRAM reads}            {setup hold}          *u_macro/A_DOUT*                 * \
    {ports}                 {setup hold}          $port_names                      * \
    {ports}                 {setup hold}          *                                $port_names \
    {ports}                 {setup hold}          *                                u_*_skid.* \
    {rate and compare}      {setup hold}          u_compare.*                      * \
    {rate and compare}      {setup hold}          *                                u_compare.* \
    {crossbar registers}    {setup hold}          *                                u_xbar.* \
    {fetch control}         {setup hold}          {u_walk.* u_ref.*}               u_ref.* \
]
